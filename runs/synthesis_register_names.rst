Register names through synthesis
================================

The logic check ``rtl`` compares the top's netlist with the RTL register by
register, and pairs registers by name first. On run L it failed on the
carry-save stages of the correlator and on the inverter's multiplier, while
``equiv`` passed and gate-level simulation passed every bench run:

.. code-block:: text

   fail registers: 224 of 5292 registers' next states differ from the RTL:
     u_correlator.carry_q[0][1], u_correlator.carry_q[0][2], ... and 219 more
   note: 86 registers of the RTL have no partner: u_correlator.sum_q[0][10], ...
   note: 119 registers of the final netlist have no partner:
     u_correlator.carry_q[0][12], u_correlator.carry_q[0][13], ...

Cause
-----

The correlator keeps its sums in arrays of eight words (``sum_q``,
``carry_q``, ``whole_q``, ``total`` and ``result``), and the LMS engine keeps
its delay line in arrays (``beat_window``, ``beat_position``, ``beat_tag``).
``read_slang`` turns each into a memory, and the memory passes inside Yosys'
``synth`` changed their shape before the flops were mapped:

- Words that load together were merged into wide words. ``result`` became two
  words of 56 bits, so the flop named ``result[1][0]`` held ``result[4][0]``,
  and ``result[2]`` to ``result[7]`` had no flops of their own name. ``sum_q``,
  ``carry_q`` and ``whole_q`` became two words, ``total`` four, and
  ``beat_window`` one.
- Bit columns that every write fills with a constant were dropped. Bit 0 of
  ``carry_q`` is the zero shifted in below the carries, so every later bit
  moved down one place and ``carry_q[0][1]`` held ``carry_q[0][2]``.

The check then compared flops with the wrong RTL bits. The multiplier's
registers (``x_q``, ``y_q``, ``sum_re`` and the others) take their operands
from the correlator's ``result`` words through ``j_a`` to ``j_d``, and they
pass once those words are paired correctly. Synthesis had not retimed any
register, so ``[[retimed]]`` does not apply.

Fix
---

``flow/scripts/synth.tcl`` now maps every array to flops (``memory_collect``,
``memory_map``) before ``synth`` runs, so each flop keeps the word and bit of
its RTL declaration. A first attempt with ``memory -nowiden -nordff`` kept the
words apart but still dropped the constant column of ``carry_q``:

.. code-block:: text

   fail registers: 161 of 5336 registers' next states differ from the RTL:
     u_correlator.carry_q[0][1], ... and 156 more

The RTL is unchanged. The tile's elaborated design (run D) holds no memory,
so the two passes leave its synthesis as it was.

Results
-------

The top was synthesized with ``make -f flow/mothwort_eq.mk synth`` on the
routed tile's views, and ``signoff run --only rtl`` was run on that netlist
with a temporary configuration whose synthesized and final netlist both
point at it. The figures before the fix are from run L's synthesized netlist,
which gives the same result as its final netlist.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Registers (rtl check)
     - Without partner (RTL, netlist)
     - Cells
     - Cell area (um2)
   * - Run L
     - 224 of 5,292 differ or undecided
     - 86, 119
     - 46,122
     - 5,787.5
   * - ``memory -nowiden -nordff`` first
     - 161 of 5,336 differ or undecided
     - 17, 0
     - 46,411
     - not measured
   * - ``memory_collect``, ``memory_map`` first
     - 5,318 of 5,322 proved, 4 undecided
     - none
     - 45,693
     - 5,735.0

Cell counts and areas leave out the 16 tiles, and areas are read from the
LVT libraries at SS. Every netlist holds 5,276 flops and 45 clock gates.

After the fix every item of the check passes:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 170 s
     registers pass 5318 of 5322 registers' next states proved equal to the RTL
     random pass 0 differences from the RTL in 64 random runs of 20000 cycles
     note: not a full proof: 4 of 23057 compare points rest on 20000 random
       cycles (u_correlator.sum_q[0][0], u_correlator.sum_q[0][12], ...)

The benches pass on the RTL (``--only lock,design,bench``: design 14 of 14,
bench 16 of 16), and ``--only gatesim`` passes all 24 runs on the new netlist.

What was not checked
--------------------

- The new netlist has not been placed or routed, so run L's final netlist
  still carries the old names and fails the check until the next run.
- Four correlator sum bits rest on random runs and are not proved.
- The tile was not synthesized again.
