Scan shift and four-state simulations
=====================================

The tile has one chain from ``scan_in`` to ``scan_out`` through all of its
scan flops. The top has nine. Chains 0 to 7 shift on ``clk``, and chain k
runs from ``scan_in[k]`` through tiles ``u_tile_2k`` and ``u_tile_2k+1``,
then through the top's own flops, and leaves through an AND2 gate with
``scan_mode``. Chain 8 holds the ``reg_clk`` flops of the register port
behind the same kind of gate. Runs F and L were stitched before the RTL
carried the tile links and the gates (commit d94139b), with the top's flops
on both sides of the tiles and no gate. Every scan flop is an ASAP7 SDFHx1,
whose only output is QN, so each flop inverts the bit that it passes on, and
a chain with an odd number of flops shifts out the complement of what went
in.

Running the checks
------------------

.. code-block:: sh

   scripts/scan_shift.sh tile     # tile final netlist
   scripts/scan_shift.sh top      # top final netlist with the tile netlist as eq_tile
   scripts/four_state.sh rtl      # the RTL files of design.json
   scripts/four_state.sh gates    # both final netlists
   FOUR_STATE_DEPOSIT='u_correlator.total[1][12]$_DFFE_PP_' \
     scripts/four_state.sh deposit  # both final netlists, one flop set to 0 and to 1

The netlists default to the final ``6_final.v`` of each level.
``SCAN_TILE_NETLIST`` and ``SCAN_TOP_NETLIST`` (``FOUR_STATE_TILE_NETLIST``
and ``FOUR_STATE_TOP_NETLIST``) name others, and ``SCAN_THREADS`` (4) sets the
Verilator build jobs. Cell models are written from the TT Liberty of the
flow's LVT and SLVT libraries by ``yosys read_liberty`` into
``build/scan/cells``. The clock gates (ICGx*) are modelled by hand in
``scripts/scan/clock_gate.v``, since their latch is a Liberty statetable that
``read_liberty`` leaves out.

The scan shift script first traces every chain in the netlist
(``scripts/scan/chains.py``), from its ``scan_out`` port back to its
``scan_in`` port through buffers, inverters, flops (QN to SI) and tiles, and
through the AND2 gate next to the port whose other input comes from
``scan_mode``. The trace fails on a break, on any other cell in the path, on
a top chain without that gate, on a top chain whose tiles are not
``u_tile_2k`` and then ``u_tile_2k+1``, on a flop clocked from the wrong
port or an inverted clock, on a scan flop or tile on no chain, and on an SE
pin that does not come from ``scan_en``. It gives each chain's length and polarity (flops plus inverters,
odd meaning inverted). The testbench (``tb/scan_shift_tb.sv``) then holds
``scan_mode`` and ``scan_en`` at 1 and pulses one clock at a time at 100 MHz,
the ``clk`` chains with ``reg_clk`` held low and then chain 8 with ``clk``
held low, so a flop on the wrong clock breaks its chain. From a random
start it flushes zeros for the longest traced length plus 64 cycles, takes
the steady output as the chain's polarity, and shifts a random pattern that
starts with a one. The first output that differs from the flush gives the
length, and every bit after it must match the input that length earlier.
Length and polarity must equal the trace, and the lengths of the chains of
each clock must add up to the scan flops clocked from it.

Scan shift results
------------------

The top ran first on the clock tree database of run F (written to Verilog
with the physical-only cells left out, as the final netlist is), and then on
the final netlist of run L. Both gave the chains below.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Top flops
     - Tiles
     - Length
     - Polarity
     - Bits compared
   * - tile
     - clk
     -
     -
     - 1533
     - inverted
     - 1088
   * - 0, 2, 4, 6
     - clk
     - 643
     - 2
     - 3709
     - inverted
     - 1089
   * - 1, 3, 5, 7
     - clk
     - 644
     - 2
     - 3710
     - true
     - 1088
   * - 8
     - reg_clk
     - 120
     -
     - 120
     - true
     - 4678

Polarity was taken both from the netlist, by counting inversions, and from
the flush in simulation, and the two agreed on every chain. No chain has an
inverter cell in its path, so the polarity follows the number of flops. The
``clk`` chains hold 29,676 flops (5,148 of the top and 16 times 1,533 in the
tiles), and chain 8 all 120 ``reg_clk`` scan flops. The eight flops of the
four reset synchronizers are the only flops outside the chains.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Build
     - Shift
     - Total
     - Memory
   * - tile
     - PASS
     - 16 s
     - under 1 s
     - 17 s
     - 0.7 GB
   * - top, clock tree netlist (run F)
     - PASS
     - 334 s
     - under 1 s
     - 337 s
     - 4.6 GB
   * - top, final netlist (run L)
     - PASS
     - 302 s
     - under 1 s
     - 306 s
     - not measured

Almost all of the top's time is Verilator's single-threaded conversion of the
50,000 cells of the top (275 s). The tile is kept as one model for all 16
instances (``scripts/scan/verilator.vlt``), which cut the generated code from
810 MB, when every tile was inlined, to 35 MB.

Four-state results
------------------

``tb/four_state_tb.sv`` runs in Icarus with every register unknown at the
start. Both resets are asserted from an unknown pin value at 0.1 ns and
released together at 20.2 ns, just over the minimum of 20 ns and 0.3 ns
before a ``clk`` edge, with ``scan_mode`` and ``scan_en`` at 0. The run then
idles for 300 cycles, sends a packet of four preamble beats, 40 idle beats
and eight payload beats with random samples, reads ID and STATUS on the
register port and idles for 200 more cycles. Every control output must be
known from the second edge of its clock after the release (E+2), where the
first beat or request is taken. The data outputs are reported but not
judged.

.. list-table::
   :header-rows: 1

   * - Output
     - RTL, first known
     - Gate netlists, first known
   * - ``reg_ack``
     - E-2, PASS
     - E-2, PASS
   * - ``soft_valid``, ``soft_start``
     - E-19, PASS
     - E-19, PASS
   * - ``scan_out[0]``, ``[1]``, ``[4]``, ``[5]``
     - E-20, PASS
     - E-20, PASS
   * - ``scan_out[2]``
     - E-20, PASS
     - E+348, FAIL
   * - ``scan_out[3]``, ``[6]``, ``[7]``
     - E-20, PASS
     - never, FAIL
   * - ``scan_out[8]``
     - E-3, PASS
     - E-2, PASS
   * - ``soft_data`` (data)
     - E-19
     - unknown from E+350
   * - ``reg_rdata`` (data)
     - E-2
     - unknown from E+52 (reg_clk)

The gate netlists are the clock-tree netlist of run F and the final netlist
of run L, which gave the same result at the same edges. The RTL run passes in
18 s. The gate-level run takes 86 s (42 s to compile,
44 s to simulate, 5.9 GB) and fails on four chain outputs. In the RTL every
``scan_out`` is tied to 0. In the netlist each is the QN of the last flop of
its chain, and chains 2, 3 and 6 end on data registers that have no reset
(``u_lms.beat_window``, ``u_lms.beat_sign``, ``u_inverter.dn_im``), so their
outputs stay unknown until those registers load. Chain 7 ends on
``u_lms.coef_data[1]``, which is reset but later takes an unknown value from
training.

The training and the data outputs go unknown through one register bit,
``u_correlator.total[1][12]``, which has no reset. The RTL clears it at the
first preamble beat (``first_2 ? 0 : total``), but the synthesized adder
keeps the old bit in its cone, so in four-state simulation the bit never
leaves X, and from it the correlator result, SINGULAR, the broadcast
coefficients and every tile's ``soft_data``. With the bit deposited at 0 or
at 1 after reset, both runs read STATUS as 0x00000002 and every data output
stayed known, so this is X pessimism of the gates rather than a dependence
on the bit. ``scripts/four_state.sh deposit`` repeats that test and compares
the two runs, which give the RTL's coefficients exactly.

From commit d94139b every ``scan_out`` bit is 0 while ``scan_mode`` is 0,
and the testbench checks that value at every ``clk`` edge. The placed
netlist of that RTL passes, and run L's final netlist fails the new check at
784 of 785 edges. The figures are in the record "Tile chains in the top's
RTL".

Run P
-----

On run P's final netlists, whose ``scan_out`` ports now have a BUFx2 each
after the AND2 gate (``make scan-shift`` and ``make four-state`` steps run
one after the other, 3 threads):

::

  Scan shift PASS: the tile, chains passed: 1
  chain 0  clk      PASS  length 3709 (netlist 3709), inverted (netlist inverted), 0 of 1089 bits wrong
  Scan shift PASS: the top, chains passed: 9
  Four-state PASS: the rtl
  Four-state PASS: the gates

What was not checked
--------------------

- Capture (``scan_en`` at 0 with ``scan_mode`` at 1) and the reset bypass of
  ``scan_mode``. The shift runs hold both resets inactive.
- Timing. Both simulations have zero delay, and hold on the shift paths is
  left to the shift-mode timing of sign-off.
- Unknown values in shift. Verilator has two states, so the scan shift run
  starts from random values, and its X behaviour is not seen.
- The clock gate model against the Liberty statetable, beyond its use here.
