# Mothwort-EQ top sign-off settings of every release
design = "design.json"

# Give every tool four times its time-out at this size
patience = 4

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/mothwort_eq.func.sdc"]

# Scan shift
[[mode]]
name = "shift"
sdc = ["constraints/mothwort_eq.shift.sdc"]

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after synthesis and spliced by location into the chains after placement, between the two tiles that the RTL wires into each chain and its output gate, so only the chain ports are rewired; every clock gate takes scan_en on its test enable"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req", "u_regport.ack"]
reason = "the register port's request and acknowledge, each into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset.stage", "u_port_reset.synced", "u_port_reset_core.stage", "u_port_reset_core.synced"]
reason = "the register port reset is asserted asynchronously and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage", "u_core_reset.synced", "u_core_reset_port.stage", "u_core_reset_port.synced"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_regport.acc_write", "u_regport.acc_addr", "u_regport.acc_wdata"]
reason = "the hold registers load one reg_clk cycle before the request rises and stay until the acknowledge returns, and the bank takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regbank.acc_rdata"]
to = ["u_regport.reg_rdata"]
reason = "the bank's read data is held from the access until the next request, and the port samples it only as the synchronized acknowledge rises"

# Static drop of the top's grid
# The chip's supply reaches the M9 straps on a 40 um pitch for each rail. Each
# tile adds its own drop, 1.0% at most, which its own run takes from the M5
# points under the top's M6 straps.
# Begin of the supply points written by scripts/power_sources.py
[power]
sources.VDD = [
  ["M9", 7.080, 20.000], ["M9", 7.080, 60.000], ["M9", 7.080, 100.000], ["M9", 7.080, 140.000], ["M9", 7.080, 180.000], ["M9", 7.080, 220.000],
  ["M9", 7.080, 260.000], ["M9", 47.080, 20.000], ["M9", 47.080, 60.000], ["M9", 47.080, 100.000], ["M9", 47.080, 140.000], ["M9", 47.080, 180.000],
  ["M9", 47.080, 220.000], ["M9", 47.080, 260.000], ["M9", 87.080, 20.000], ["M9", 87.080, 60.000], ["M9", 87.080, 100.000], ["M9", 87.080, 140.000],
  ["M9", 87.080, 180.000], ["M9", 87.080, 220.000], ["M9", 87.080, 260.000], ["M9", 127.080, 20.000], ["M9", 127.080, 60.000], ["M9", 127.080, 100.000],
  ["M9", 127.080, 140.000], ["M9", 127.080, 180.000], ["M9", 127.080, 220.000], ["M9", 127.080, 260.000], ["M9", 167.080, 20.000], ["M9", 167.080, 60.000],
  ["M9", 167.080, 100.000], ["M9", 167.080, 140.000], ["M9", 167.080, 180.000], ["M9", 167.080, 220.000], ["M9", 167.080, 260.000], ["M9", 207.080, 20.000],
  ["M9", 207.080, 60.000], ["M9", 207.080, 100.000], ["M9", 207.080, 140.000], ["M9", 207.080, 180.000], ["M9", 207.080, 220.000], ["M9", 207.080, 260.000],
  ["M9", 247.080, 20.000], ["M9", 247.080, 60.000], ["M9", 247.080, 100.000], ["M9", 247.080, 140.000], ["M9", 247.080, 180.000], ["M9", 247.080, 220.000],
  ["M9", 247.080, 260.000], ["M9", 287.080, 20.000], ["M9", 287.080, 60.000], ["M9", 287.080, 100.000], ["M9", 287.080, 140.000], ["M9", 287.080, 180.000],
  ["M9", 287.080, 220.000], ["M9", 287.080, 260.000], ["M9", 327.080, 20.000], ["M9", 327.080, 60.000], ["M9", 327.080, 100.000], ["M9", 327.080, 140.000],
  ["M9", 367.080, 20.000], ["M9", 367.080, 60.000], ["M9", 367.080, 100.000], ["M9", 367.080, 140.000], ["M9", 407.080, 20.000], ["M9", 407.080, 60.000],
  ["M9", 407.080, 100.000], ["M9", 407.080, 140.000], ["M9", 447.080, 20.000], ["M9", 447.080, 60.000], ["M9", 447.080, 100.000], ["M9", 447.080, 140.000],
  ["M9", 487.080, 20.000], ["M9", 487.080, 60.000], ["M9", 487.080, 100.000], ["M9", 487.080, 140.000], ["M9", 527.080, 20.000], ["M9", 527.080, 60.000],
  ["M9", 527.080, 100.000], ["M9", 527.080, 140.000], ["M9", 567.080, 20.000], ["M9", 567.080, 60.000], ["M9", 567.080, 100.000], ["M9", 567.080, 140.000],
]
sources.VSS = [
  ["M9", 27.080, 40.000], ["M9", 27.080, 80.000], ["M9", 27.080, 120.000], ["M9", 27.080, 160.000], ["M9", 27.080, 200.000], ["M9", 27.080, 240.000],
  ["M9", 27.080, 280.000], ["M9", 67.080, 40.000], ["M9", 67.080, 80.000], ["M9", 67.080, 120.000], ["M9", 67.080, 160.000], ["M9", 67.080, 200.000],
  ["M9", 67.080, 240.000], ["M9", 67.080, 280.000], ["M9", 107.080, 40.000], ["M9", 107.080, 80.000], ["M9", 107.080, 120.000], ["M9", 107.080, 160.000],
  ["M9", 107.080, 200.000], ["M9", 107.080, 240.000], ["M9", 107.080, 280.000], ["M9", 147.080, 40.000], ["M9", 147.080, 80.000], ["M9", 147.080, 120.000],
  ["M9", 147.080, 160.000], ["M9", 147.080, 200.000], ["M9", 147.080, 240.000], ["M9", 147.080, 280.000], ["M9", 187.080, 40.000], ["M9", 187.080, 80.000],
  ["M9", 187.080, 120.000], ["M9", 187.080, 160.000], ["M9", 187.080, 200.000], ["M9", 187.080, 240.000], ["M9", 187.080, 280.000], ["M9", 227.080, 40.000],
  ["M9", 227.080, 80.000], ["M9", 227.080, 120.000], ["M9", 227.080, 160.000], ["M9", 227.080, 200.000], ["M9", 227.080, 240.000], ["M9", 227.080, 280.000],
  ["M9", 267.080, 40.000], ["M9", 267.080, 80.000], ["M9", 267.080, 120.000], ["M9", 267.080, 160.000], ["M9", 267.080, 200.000], ["M9", 267.080, 240.000],
  ["M9", 267.080, 280.000], ["M9", 307.080, 40.000], ["M9", 307.080, 80.000], ["M9", 307.080, 120.000], ["M9", 347.080, 40.000], ["M9", 347.080, 80.000],
  ["M9", 347.080, 120.000], ["M9", 387.080, 40.000], ["M9", 387.080, 80.000], ["M9", 387.080, 120.000], ["M9", 427.080, 40.000], ["M9", 427.080, 80.000],
  ["M9", 427.080, 120.000], ["M9", 467.080, 40.000], ["M9", 467.080, 80.000], ["M9", 467.080, 120.000], ["M9", 507.080, 40.000], ["M9", 507.080, 80.000],
  ["M9", 507.080, 120.000], ["M9", 547.080, 40.000], ["M9", 547.080, 80.000], ["M9", 547.080, 120.000], ["M9", 587.080, 40.000], ["M9", 587.080, 80.000],
  ["M9", 587.080, 120.000],
]
# End of the supply points
