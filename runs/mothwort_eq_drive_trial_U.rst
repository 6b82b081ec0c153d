Output drive ECO, first trials on run U
=======================================

Release 1.1 puts a buffer by every output pin of the top (the specification,
Output drive). Before the 1.0 database of run U was complete, the ECO and
its own check were tried on run U's earlier results. None of these trials is
release 1.1.

The 1.0 outputs, measured by the own check
------------------------------------------

``scripts/output_drive.sh`` ran on run U's routed and filled top before the
closing stages, with its final report's SPEF (two threads, one session at a
time, 4 min 58 s). That database equals run Q's at the same stage, and the
check reads run Q's figure at ``soft_data[484]``:

::

    info  transition SS.budget: worst 331.1 ps at soft_data[484] with 5 fF, 197 of 556 outputs over 100 ps
    FAIL  transition SS.target: worst 389.0 ps at soft_data[484], 284 of 556 outputs over 100 ps
    FAIL  transition TT.target: worst 340.7 ps at soft_data[484], 202 of 556 outputs over 100 ps
    FAIL  transition FF.target: worst 314.4 ps at soft_data[484], 140 of 556 outputs over 100 ps
    FAIL  drive stage slew SS.budget: worst 261.5 ps at output964/Y (to soft_data[144]), 7 outputs with a pin over 224 ps
    pass  output setup SS.budget: worst 104.6 ps at soft_data[275]
    pass  output hold FF.budget: worst 46.0 ps at reg_rdata[1]
    Output drive FAIL: SS.budget, SS.target, TT.target, FF.target

So the check fails on the database that the ECO must mend, on the 100 ps
target at every corner and on the slew of the drive stage at SS. Behind the
port buffers the paths reach 288.8 ps at SS (``place35488/A``, a repeater
of placement on the way to ``soft_data[117]``). Those cells are not part of
the ECO, which leaves every 1.0 cell as it is, so the check reports that
figure and judges only the drive stage: the ECO's own cells and the driver
before them. On a first version, which judged the whole paths, run U's
database failed there as well.

Placement and sizing
--------------------

On run U's placed top (placement estimates, no routing), the ECO put 556
pin buffers in and legalized them with at most 3.5 um of displacement:
364 BUFx2, 128 BUFx3, 10 BUFx4, 21 BUFx4f and 33 BUFx6f for at most 70 ps at
the pin with 10 fF at SS (the worst read 74.6 ps on the estimate after the
last legalization), and 45 BUFx4 repeaters
until no buffer input read over 180 ps (worst 179.0 ps). The buffers of the
vertical inner edge stand in the rows at the edge's end of each channel,
since the tiles' halos leave no row beside them.

On the routed database before the closing stages, the same sizes came out,
with at most 1.4 um of displacement, but no repeater: the wires to the new
buffers read as bare pins (28.5 ps at the worst input). The script had read
the final report's SPEF before the edits, and commit 6c8b0e3 left it out,
with an estimate before the edits instead. On run U's final 1.0 database
that version stopped at the first ``insert_buffer`` (``[ERROR EST-0104]
inconsistent parasitics state``), because the estimate came before
``global_route -start_incremental``; the estimate now comes after the edits
only. Run again so, the ECO read the same 28.5 ps at the buffer inputs, so
the SPEF was not the cause: with the incremental global routing open, the
placement estimate gives the new nets no wire. The repeater decision
therefore does not work on a routed database yet and must be remade, for
example from the wire length between the driver and the new buffer. That
run went on to its routing without repeaters.

Routing
-------

The 1,112 nets of the new cells went to the second routing session, which
held the 60,617 other signal nets as special wires near them and removed
65,104 cells far from them (21,919 um2 kept). Its first pass took 4 min 20 s
and ended with 461 violations, at 15 GB. In its second pass the kernel
stopped it, out of memory (``Killed process 27487 (openroad.bin) ...
anon-rss:15781376kB ... oom_score_adj:1000``), since the 1.0 closing stages
were routing beside it. The trial's processes had been given the highest
out-of-memory score, so the 1.0 build went on. The ECO therefore has not yet
routed its nets on the top.
