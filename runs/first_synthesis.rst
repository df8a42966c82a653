First synthesis and the choice of LANES
=======================================

All three levels were synthesized at the slow corner with the Vt set LVT,
RVT and SLVT (LVT first, so it gives the flops and clock buffers), DFFHQx4
barred so that every flop maps to DFFHQNx1, which has a scan twin. Counts are
standard cells from ``synth_stat.txt`` of ``make synth-<level>`` at commit
13785ce, without the four fakeram macros.

================ ========= ================ ======= ==========================
Level            Planned   Synthesized      Flops   SLVT share at synthesis
================ ========= ================ ======= ==========================
fcu_tile         21,000    25,980 (LANES 4) 3,804   10.2%
fcu_tile         n/a       16,503 (LANES 2) 2,852   not measured
fcu_link_select  19,000    10,191           2,335   23.7%
fcu_top (own)    10,000    3,683            1,035   15.5%
================ ========= ================ ======= ==========================

The LANES = 2 count comes from the same flow with ``VERILOG_TOP_PARAMS="LANES
2"`` in a separate build folder.

LANES. At 2 the tile comes to 16,503 cells, 4,497 below the estimate, and at
4 to 25,980, 4,980 above it. LANES = 2 is slightly nearer by count, but it
doubles the refresh period to 256 cycles and misses the required 128, so the
tile keeps LANES = 4. Nothing was padded or cut to move the counts.

The link-selection partition and the top are well under their estimates. The
partition's logic is mostly its four lanes and the lookup datapath (2,335
flops), and the top's own logic is its stations, the packer and its ring
node. Unique logic comes to about 40,000 cells (one tile, the partition and
the top) against the first estimate of 50,000.

Outlines. The core area is the standard-cell area plus the scan swap
(SDFHx1 is 0.0729 um2 larger than DFFHQNx1, per flop), times 1.10 for tree
and repair growth, plus the RAMs, divided by the target utilization:

- fcu_tile: (3,266.0 + 277.3) x 1.10 + 351.1 = 4,248.7 um2, at 54% 7,868 um2.
  At 2 to 1 the core is 63.072 x 125.28 um and the die 65.232 x 127.44 um.
- fcu_link_select: (1,428.3 + 170.2) x 1.10 + 2,809.0 = 4,567.4 um2, at 52%
  8,783 um2. At 95 to 110 the core is 101.088 x 87.48 um, which also clears
  two stacked RAMs and their halos (87.24 um). The die is 103.248 x 89.64 um.
- fcu_top: four tiles, three 8 um channels and two 8 um side strips sum to
  300.928 um, and a 10.8 um south strip, u_link_select, an 8 um channel, a
  tile and a 5.4 um north strip to 241.28 um. Snapped to the grid these give
  301.104 x 241.38 um, with tile channels of 7.776, 8.208 and 7.776 um and
  8.1 um above u_link_select.

The core is snapped to 0.432 um in x and 0.54 um in y, and the die adds
1.08 um on each side.
