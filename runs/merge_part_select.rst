Merge part-select in the netlist view
=====================================

The first mutant run of fcu_link_select and fcu_top could not start. With no
mutant inserted, the RTL as Yosys reads it failed the benches, while the same
RTL passed them in Verilator directly.

.. code-block:: text

   test=traffic: cycle 390, r = 0x79, all weights 15, expected bundle 7, seen 8
   test=workload: cycle 6110, lookup of destination 478 accepted at edge 6101,
   expected bundle 8, seen 9; first bad write bank 1 word 30:
   ffffffffff0fffff where the RTL writes ffffffffffbfffff

Cause. The update lane inserted the new weight with a variable part-select on
the left-hand side, ``merge_data[4 * merge_bundle +: 4] = merge_weight``.
Yosys turns that into a shift with a negative offset, which Verilator then
evaluates as zero, so every merged field was written as weight 0 in the
netlist view. Synthesis reads the RTL the same way, so the netlist would have
carried the fault.

Fix. The merge builds each of the 16 fields with a constant index and a
select on ``merge_bundle`` (commit 175d8e2). The read of the level map keeps
its variable part-select, which Yosys reads correctly as a shift right.

=================== ============================== ===========================
Check               Before                         After
=================== ============================== ===========================
fcu_link_select     mutants not run (bench fails   29 of 30 random, 20 of 20
mutants             with no mutant)                control
fcu_top mutants     not run                        bars met, 2 survivors
fcu_top bench       11 of 11 runs pass on the RTL  11 of 11 runs pass on the
                                                   RTL and the Yosys view
=================== ============================== ===========================
