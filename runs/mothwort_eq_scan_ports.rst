Tile chains in the top's RTL
============================

Up to run L the top's RTL tied every tile's ``scan_in`` low and every
``scan_out`` bit to 0, and the stitching after placement joined the 16 tile
chains into the top's eight ``clk`` chains, with the top's own flops on both
sides of the two tiles of each chain. The logic checks of run L's netlists
then compared the tiles' chain inputs against the tie and failed on them,
while ``[[inserted]]`` can only name the top's own ports:

.. code-block:: text

   equiv  macros  16 of 6544 macro inputs differ from the synthesised netlist:
                  u_tile_9/scan_in, u_tile_8/scan_in, u_tile_7/scan_in,
                  u_tile_6/scan_in, u_tile_5/scan_in and 11 more
   rtl    macros  16 of 6544 macro inputs differ from the RTL: u_tile_9/scan_in,
                  u_tile_8/scan_in, u_tile_7/scan_in, u_tile_6/scan_in,
                  u_tile_5/scan_in and 11 more

The four-state run on run L's final netlist failed on the same ports, since
each ``scan_out`` bit was the last flop of its chain:

.. code-block:: text

   23.0 ns: scan_out[2] unknown at clk edge E+2
   23.0 ns: scan_out[3] unknown at clk edge E+2
   23.0 ns: scan_out[6] unknown at clk edge E+2
   371.0 ns: soft_data unknown at clk edge E+350
   406.0 ns: scan_out[7] unknown at clk edge E+385

Fix
---

Commit d94139b changes the RTL after its freeze for these two findings. Chain
k of 0 to 7 now runs in the RTL from ``scan_in[k]`` into ``u_tile_2k`` and on
into ``u_tile_2k+1``, two neighbouring slots, and every chain end is ANDed
with ``scan_mode`` before ``scan_out``. Chain 8 is a wire from ``scan_in[8]``
to its gate. ``flow/scripts/top_scan_stitch.tcl`` finds the AND2 gate behind
each ``scan_out`` pin and splices the top's own flops into its chain input:
run k of eight runs of the location-sorted ``clk`` flops after the tiles of
chain k, and every ``reg_clk`` flop into chain 8. Before, chain k took runs
2k and 2k+1 of sixteen around its tiles, so every chain keeps its length.
The scan trace and the floorplan check now require the gate, and the trace
requires the tiles of chain k to be ``u_tile_2k`` and then ``u_tile_2k+1``.

The top was synthesized and placed with this RTL in a work area of its own
(synthesis in 2 min, floorplan to detailed placement in 7 min 44 s, on 3
threads with the tile views of run D), and the checks below ran on that placed database and on its netlist
written without the tap cells. Run L's figures come from its final netlist.

.. list-table::
   :header-rows: 1

   * - Check
     - Run L, final netlist
     - This RTL, placed
   * - ``equiv`` (sign-off)
     - OPEN, macros 16 of 6544 differ
     - PASS, 6 of 6, macros 6544 of 6544 proved
   * - ``rtl`` (sign-off)
     - OPEN, macros 16 of 6544 differ, registers 224 differ
     - OPEN, macros 6544 of 6544 proved, registers 224 differ (pending row)
   * - Scan shift
     - PASS, 9 chains
     - PASS, 9 chains, 3709 or 3710 long (``clk``) and 120 (``reg_clk``),
       0 bits wrong
   * - Four-state, gate netlist
     - FAIL, ``scan_out[2]``, ``[3]``, ``[6]``, ``[7]`` unknown
     - PASS, every ``scan_out`` bit 0 at all 785 ``clk`` edges
   * - Floorplan and scan check
     - FAIL with the new check, no output gate on any chain
     - PASS, 9 chains hold 5284 elements
   * - Setup after detailed placement (flow's repair, ``scan_en`` free)
     - -4.9 ps, TNS -60.3 ps
     - -2.8 ps, TNS -55.3 ps
   * - Early sign-off (``sdc``, ``constrained``, ``exceptions``)
     - not rerun
     - PASS on the synthesized netlist and on the placed database

On the new RTL the bench passes 16 of 16 items, coverage reaches 99.6% of
lines and 99.7% of branches, and the mutants check catches 30 of 30 in its
whole draw and 19 of 20 in control logic. The one survivor is the inverter's
``shift_s`` mutant, which the record "Inverter shift register mutant" proves
equivalent. No mutant fell on the new lines. The flow checks of the placed
top pass (every endpoint constrained, 62,677 instances legal).

Unknown coefficient in run L
----------------------------

In run L's final netlist ``u_lms.coef_data`` went unknown after training,
from the correlator register ``u_correlator.total[1][12]``, which has no
reset. The RTL clears the sum at the first preamble beat
(``first_2 ? 0 : total``). In the netlist the stored bit reaches the sum bit
through an AND3 and, inverted, through an OA211, and both meet in one OAI22.
A simulation of that cone alone, with ``first_2`` at 1 and random other
inputs, gave an unknown sum bit in 1019 of 2000 trials when only the stored
bit was unknown, and a sum bit that depends on the stored bit in 0 of 2000
trials when it was set to 0 and then to 1. The unknown bit therefore reloads
itself, and never clears in Icarus.

``scripts/four_state.sh deposit`` runs the same reset, packet and reads on the
whole netlist with this flop set to 0 and then to 1 after the resets. Both
runs give the coefficients ``...82fc00000000000001f470000000`` in ``u_tile_0``
and ``u_tile_15``, the same ``soft_data`` and STATUS ``0x00000002``, and these
are exactly the RTL's. The coefficient cannot be unknown after a reset and a
packet, so the design is not changed for it. The same deposit into
``u_correlator.preamble_x[0]`` on the new placed netlist changes the
coefficients and fails, as it should. The new netlist has no such
reconvergence, and its ``soft_data`` was known from E-19 in the four-state
run.

What was not checked
--------------------

- The clock tree, hold repair and routing of this RTL. The scan shift and
  four-state runs used the placed netlist, and both must be repeated on the
  next final netlist. ``scan_in[k]`` now drives the first chain flop of
  ``u_tile_2k`` without a flop of the top in between, and its hold in
  ``shift`` has not been timed after a tree.
- ``scan_out`` in capture (``scan_mode`` at 1, ``scan_en`` at 0). The bench
  does not read ``scan_out`` at all.
- The deposit run covers one stimulus, a reset and one packet, and is no
  proof for every input sequence.
- The lock check, which finds no lock beside this checkout's work area.
