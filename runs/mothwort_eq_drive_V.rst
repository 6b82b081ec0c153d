Output drive ECO on run U's 1.0 database (run V)
================================================

Run V is ``make -f flow/mothwort_eq.mk eco-drive NUM_CORES=8`` with the
files of commit dcb5f0e on run U's final 1.0 database, whose output slew
stage repeated run T (13 drivers to SLVT, ``soft_data[484]`` 331.1 to
312.4 ps). It took 35 min 38 s, of which the routing of the changed nets
took 29 min 32 s:

::

    After the ECO: 556 pin buffers, 0 repeaters
    route_changed: 1112 nets to route, 0 movable, 60653 held with 69286 wire shapes near them, 65143 far cells removed, 21855 um2 kept
    route_changed_nets: 1112 nets routed, 0 violations, 0 other nets laid again (), 1772 s

Every other net kept its wires. No repeater was placed, because with the
incremental global routing open the placement estimate gives the new nets
no wire (run record "Output drive ECO, first trials on run U").

Output drive check
------------------

``scripts/output_drive.sh`` on the extracted 1.1 database (3 sessions side
by side, 1 min 9 s) and on the 1.0 database, tables by
``scripts/output_drive_table.py``:

::

    pass  transition SS.target: worst 78.5 ps at soft_data[132], 0 of 556 outputs over 100 ps
    pass  transition TT.target: worst 63.7 ps at soft_data[149], 0 of 556 outputs over 100 ps
    pass  transition FF.target: worst 58.3 ps at soft_data[149], 0 of 556 outputs over 100 ps
    pass  output setup SS.budget: worst 102.5 ps at soft_data[275]
    pass  output hold FF.budget: worst 55.5 ps at reg_rdata[3]
    FAIL  drive stage slew SS.budget: worst 304.9 ps at pin_drive_49641465/A (to soft_data[59]), 18 outputs with a pin over 224 ps
    FAIL  drive stage slew TT.budget: worst 266.8 ps at pin_drive_49641465/A (to soft_data[59]), 6 outputs with a pin over 224 ps
    FAIL  drive stage slew FF.budget: worst 252.5 ps at pin_drive_18341152/A (to soft_data[372]), 3 outputs with a pin over 224 ps
    Output drive FAIL

.. list-table::
   :header-rows: 1

   * - Output, SS, 10 fF
     - 1.0 (ps)
     - 1.1 (ps)
   * - ``soft_data[484]``
     - 367.8
     - 67.4
   * - ``soft_data[485]``
     - 355.9
     - 67.1
   * - ``soft_data[156]``
     - 351.9
     - 64.8
   * - ``soft_data[489]``
     - 348.2
     - 68.7
   * - ``soft_data[58]``
     - 347.8
     - 74.9

.. list-table::
   :header-rows: 1

   * - SS
     - Outputs
     - Median (ps)
     - 90th percentile (ps)
     - Max (ps)
     - Over 100 ps
     - Over 320 ps
   * - 1.0, 5 fF
     - 514
     - 78.3
     - 193.8
     - 312.4
     - 197
     - 0
   * - 1.1, 5 fF
     - 514
     - 36.6
     - 42.8
     - 57.8
     - 0
     - 0
   * - 1.0, 10 fF
     - 556
     - 101.2
     - 234.1
     - 367.8
     - 284
     - 11
   * - 1.1, 10 fF
     - 556
     - 65.8
     - 67.8
     - 78.5
     - 0
     - 0

Sign-off, frozen and routing
----------------------------

``signoff run signoff/mothwort_eq_drive.toml --only frozen,routing`` on run
V: the frozen comparison holds logic, pins, pin order, outline, clock tree
and placement (cells added 556, removed 0, resized 0, moved 0; nets routed
again 1,112); its only failure was the exception for fill cells, which
matched no change and has been taken out of the configuration. The routing
check finds 8 markers of two end-of-line rules on M4 and M5 between two
held nets and two new ones:

::

    fail rules/Lef58EolKeepOut/M4: 3 ...: net31833 and pin_drive_net_19341161 at 402.626 63.792 um, ...
    fail rules/Lef58EolKeepOut/M5: 3 ...: net39350 and pin_drive_net_13641104 at 505.584 94.873 um, ...
    fail rules/Lef58SpacingEndOfLine/M4: 1 ...
    fail rules/Lef58SpacingEndOfLine/M5: 1 ...

The second routing session reads the held nets as special wires, and the
router does not apply these end-of-line rules between a special wire and
a new one, so it reported 0 violations. Those nets must be released for
the router (the procedure's movable list) or the held wires given as
ordinary fixed wires.

Outcome
-------

The transition target is met at every corner, and the output budgets keep
their margins. The drive stage misses the flow's 224 ps at the inputs of 18
pin buffers at SS, since the long wires from the 1.0 drivers were not
repeated; the worst, 304.9 ps, is also over the 288.8 ps that the 1.0 paths
reached. The repeater decision must be remade before this database can be
release 1.1, and so must the 8 routing markers. Not run on it: the rest of
``signoff``, the other own checks and ``make handoff``.
