Runs
====

One row per run of the flow or the benches that decided something. Setup
and hold are the worst slacks in ps. Placement runs have ideal clocks and
estimated parasitics, so their hold is no verdict, and overflow is the global
placer's final density overflow (routing overflow from global route). The
SRAM Liberty is typical only, so every timing figure is an estimate.

================== ======= ================ =========== ============ ============ ========== ======== ===== ===========
Run                Commit  Level            Stage       Setup WNS SS Setup TNS SS Hold FF    Overflow DRC   Area um2
================== ======= ================ =========== ============ ============ ========== ======== ===== ===========
first_synthesis    13785ce fcu_tile         synthesis   n/a          n/a          n/a        n/a      n/a   3,567
first_synthesis    13785ce fcu_link_select  synthesis   n/a          n/a          n/a        n/a      n/a   4,180
first_synthesis    13785ce fcu_top          synthesis   n/a          n/a          n/a        n/a      n/a   548
placement_1        13785ce fcu_tile         placed      +16.9 flow   0            not read   0.0998   n/a   3,899
placement_1        13785ce fcu_link_select  placed      +91.7 flow   0            not read   0.0981   n/a   4,425
placement_1        13785ce fcu_top          placed      -159.5 func  -26,600      not read   0.0996   n/a   43,422
placement_2        48930a1 fcu_tile         placed      +178.7 func  0            -202.1     0.0998   n/a   3,899
placement_2        48930a1 fcu_link_select  placed      +123.6 func  0            -201.3     0.0981   n/a   4,425
placement_2        48930a1 fcu_top          placed      +176.7 func  0            -0.9       0.0996   n/a   43,422
placement_3        2ccc04b fcu_tile         placed      +178.7 func  0            -202.1     0.0998   n/a   3,899
placement_3        2ccc04b fcu_link_select  placed      +217.1 func  0            -200.7     0.0981   n/a   4,425
placement_3        2ccc04b fcu_top          placed      +175.8 func  0            -0.8       0.0996   n/a   43,422
tile_route_trial   48930a1 fcu_tile         routed      not read     not read     not read   0 (GRT)  0     3,899
merge_part_select  175d8e2 fcu_link_select  bench       n/a          n/a          n/a        n/a      n/a   n/a
protocol_models    3548360 (models)         model check n/a          n/a          n/a        n/a      n/a   n/a
scan_flush         2ccc04b every level      placed      n/a          n/a          n/a        n/a      n/a   n/a
route_trial        48930a1 fcu_tile         signoff run -4.5 func    -5.3         -210       n/a      1     3,754
route_trial        48930a1 fcu_link_select  signoff run +12.0        0            -209       n/a      0     1,825
layout_1           9b3c88e fcu_tile         signoff run +13.2 func   0            -2.8       0 (GRT)  0     3,839
layout_1           9b3c88e fcu_link_select  signoff run +42.4 func   0            +3.7       0 (GRT)  3     1,853
tile_hold_margin   9b3c88e fcu_tile         global rte  not read     not read     not read   GRT-0116 n/a   n/a
top_layout_6       e07d8fd fcu_top          global rte  not read     not read     not read   489      n/a   n/a
top_layout_6       80aec3b fcu_top          signoff run -98.2 func   -2,559       -64.8      0 (GRT)  0     1,101
top_layout_7       cfd8dee fcu_top          signoff run +5.6 func    0            -92.5      0 (GRT)  0     1,031
flat_7             cfd8dee every level      flat timing -294.9 func  -1,224       -40.5      n/a      n/a   n/a
tile_r2            6f008b8 fcu_tile         global rte  not read     not read     -42.4 flow 0 (GRT)  n/a   n/a
ls_r2              6f008b8 fcu_link_select  signoff run +26.8 func   0            -30.4      0 (GRT)  0     1,850
ls_r3              c9e37d8 fcu_link_select  signoff run +22.1 func   0            +5.0       0 (GRT)  0     1,846
tile_r5            6cd854b fcu_tile         signoff run +7.7 func    0            -22.2      0 (GRT)  0     3,831
tile_r6            a57d54e fcu_tile         signoff run +1.3 func    0            -4.4       0 (GRT)  0     3,864
top_layout_8       32c4e87 fcu_top          signoff run +0.0 func    0            -39.6      0 (GRT)  n/a   1,061
flat_8             32c4e87 every level      flat timing -118.3 func  -564.8       -39.8      n/a      n/a   n/a
clean_1            fd6e766 fcu_link_select  signoff run +32.6 func   0            +5.0       0 (GRT)  0     1,842
clean_1            fd6e766 fcu_tile         fill (stop) not read     not read     not read   0 (GRT)  n/a   n/a
exp_top            n/a     fcu_top          global rte  not read     not read     not read   0        n/a   n/a
exp_top2           bf68629 fcu_top          global rte  not read     not read     not read   0        n/a   n/a
ls_r4              bf68629 fcu_link_select  signoff run +20.4 func   0            +5.0       0 (GRT)  0     1,903
tile_r7            bf68629 fcu_tile         signoff run -1.9 func    -1.9         -7.9       0 (GRT)  0     3,876
tile_r8            n/a     fcu_tile         signoff run -1.9 func    -1.9         +2.0       0 (GRT)  0     3,876
tile_r9            7c0cbfc fcu_tile         signoff run +3.3 func    0            +2.0       0 (GRT)  0     3,876
clean_2            20f9d23 fcu_link_select  signoff run +29.0 func   0            +4.8       0 (GRT)  0     1,860
clean_2            20f9d23 fcu_tile         signoff run -1.9 func    -1.9         -7.9       0 (GRT)  0     3,876
clean_2            20f9d23 fcu_top          signoff run -16.5 func   -50.1        +5.2       0 (GRT)  21776 928
clean_2 flat       20f9d23 every level      flat timing -7.9 func    -9.0         -1.1       n/a      n/a   n/a
top_r11            f084610 fcu_top          signoff run -15.3 func   -15.3        +4.3       0 (GRT)  n/a   951
top_r11_gds        271f370 fcu_top          drc, lvs    n/a          n/a          n/a        n/a      486   n/a
top_r12            7c486c6 fcu_top          global rte  n/a          n/a          n/a        0 (GRT)  n/a   n/a
top_r13            a1434e4 fcu_top          signoff run +5.5 func    0            -2.6       0 (GRT)  n/a   958
tile_r9e           a1434e4 fcu_tile         signoff run +4.0 func    0            +2.0       n/a      n/a   3,878
tile_r9s           a1434e4 fcu_tile         ECO route   n/a          n/a          n/a        n/a      6 DRT n/a
clean_3            70f9f00 fcu_link_select  signoff run +29.0 func   0            +3.8       n/a      0     1,864
clean_3            70f9f00 fcu_tile         final rpt   n/a          n/a          n/a        n/a      n/a   n/a
clean_3 taken on   0f9552f fcu_tile         signoff run +4.1 func    0            +0.03      n/a      0     3,897
top_r13y           0f9552f fcu_top          signoff run +5.8 func    0            -2.4       n/a      n/a   961
top_r13z           ea3848c fcu_top          signoff run +5.8 func    0            -2.4       n/a      n/a   n/a
clean_3 taken on   ea3848c fcu_top          signoff run +25.5 func   0            +14.8      0 (GRT)  80    961
clean_3 flat       ea3848c every level      flat timing +18.9 func   0            -0.0       n/a      n/a   n/a
tile_r10           bd229d4 fcu_tile         global rte  -9.2 flow    not read     not read   0 (GRT)  n/a   n/a
clean_4            e1d1623 fcu_link_select  signoff run +35.6 func   0            +4.8       n/a      0     1,861
clean_4            e1d1623 fcu_tile         signoff run -9.2 func    -9.2         -1.1       n/a      0     3,951
clean_4 taken on   dccfab3 fcu_link_select  signoff run +34.8 func   0            +5.0       n/a      0     1,859
clean_4 taken on   dccfab3 fcu_tile         signoff run -0.5 func    -0.5         -0.9       n/a      0     3,882
clean_4 taken on   dccfab3 fcu_top          global rte  not read     not read     not read   GRT-0116 n/a   n/a
tile_r11           254a3ed fcu_tile         signoff run -1.6 func    -2.8         -2.8       n/a      0     3,882
tile_r12           4f1ad6a fcu_tile         signoff run -1.3 func    -2.4         -2.8       n/a      0     3,882
top_g1             14b1e1b fcu_top          global rte  -265.9 flow  not read     not read   0 (GRT)  n/a   n/a
top_g2             61af36e fcu_top          global rte  +22.9 flow   not read     not read   0 (GRT)  n/a   n/a
ls_r5              faf7a23 fcu_link_select  signoff run +94.2 func   0            +4.1       n/a      0     1,817
tile_r13           364b61c fcu_tile         signoff run +15.3 func   0            +9.9       n/a      0     3,888
clean_5            364b61c fcu_tile         signoff run +14.7 func   0            +9.1       0 (GRT)  0     3,886
clean_5            364b61c fcu_link_select  signoff run +94.2 func   0            +4.1       0 (GRT)  0     1,817
clean_5            364b61c fcu_top          signoff run +36.9 func   0            +14.8      0 (GRT)  0     874
clean_5 flat       364b61c every level      flat timing -2.6 func    -2.6         +3.9       n/a      n/a   n/a
ls_r6              0e8dfd6 fcu_link_select  signoff run +94.0 func   0            +4.1       n/a      0     1,820
top_g3             0e8dfd6 fcu_top          global rte  +6.4 flow    not read     not read   0 (GRT)  n/a   n/a
clean_6            0e8dfd6 fcu_tile         signoff run +14.7 func   0            +9.1       0 (GRT)  0     3,886
clean_6            0e8dfd6 fcu_link_select  signoff run +94.0 func   0            +4.1       0 (GRT)  0     1,820
clean_6            0e8dfd6 fcu_top          global rte  not read     not read     not read   GRT-0183 n/a   n/a
top_g4             2bf72fc fcu_top          global rte  +1.2 flow    not read     not read   0 (GRT)  n/a   n/a
clean_6            2bf72fc fcu_tile         signoff run +14.7 func   0            +9.1       0 (GRT)  0     3,886
clean_6            2bf72fc fcu_link_select  signoff run +94.0 func   0            +4.1       0 (GRT)  0     1,820
clean_6            2bf72fc fcu_top          signoff run +43.5 func   0            +15.0      0 (GRT)  0     904
clean_6 flat       2bf72fc every level      flat timing +19.7 func   0            +3.8       n/a      n/a   n/a
tile_timing_7      4e6cfec fcu_tile         timing only +14.7 func   0            +9.1       n/a      n/a   3,886
clean_7            4e6cfec fcu_tile         signoff run +14.7 func   0            +9.1       0 (GRT)  0     3,886
clean_7            4e6cfec fcu_link_select  signoff run +94.0 func   0            +4.1       0 (GRT)  0     1,820
clean_7            4e6cfec fcu_top          signoff run +43.5 func   0            +15.0      0 (GRT)  0     904
clean_7 flat       4e6cfec every level      flat timing +19.7 func   0            +3.8       n/a      n/a   n/a
clean_8            cbb641d fcu_tile         signoff run +14.7 func   0            +9.1       0 (GRT)  0     3,886
clean_8            cbb641d fcu_link_select  signoff run +94.0 func   0            +4.1       0 (GRT)  0     1,820
clean_8            cbb641d fcu_top          signoff run +43.5 func   0            +15.0      0 (GRT)  0     904
clean_8 flat       cbb641d every level      flat timing +19.7 func   0            +3.8       n/a      n/a   n/a
release_1.1        cbb641d fcu_tile         release     +14.7 func   0            +9.1       0 (GRT)  0     3,886
release_1.1        cbb641d fcu_link_select  release     +94.0 func   0            +4.1       0 (GRT)  0     1,820
release_1.1        cbb641d fcu_top          release     +43.5 func   0            +15.0      0 (GRT)  0     904
exp_1              efb0430 fcu_tile         signoff run +15.3 func   0            +10.0      0 (GRT)  0     3,753
exp_1              efb0430 fcu_link_select  signoff run +96.4 func   0            +4.2       0 (GRT)  0     1,737
exp_1              efb0430 fcu_top          signoff run +53.9 func   0            +14.6      0 (GRT)  0     886
clean_9            55dd71d fcu_tile         signoff run +15.3 func   0            +10.0      0 (GRT)  0     3,753
clean_9            55dd71d fcu_link_select  signoff run +110.2 func  0            +4.4       0 (GRT)  0     1,733
clean_9            55dd71d fcu_top          signoff run +32.5 func   0            +9.3       0 (GRT)  0     903
clean_9 flat       55dd71d every level      flat timing +24.1 func   0            +5.0       n/a      n/a   n/a
exp_2              f3a5494 fcu_top          placed      not read     not read     not read   0.0999   n/a   42,788
clean_10           735ef06 fcu_tile         signoff run +15.3 func   0            +10.0      0 (GRT)  0     3,753
clean_10           735ef06 fcu_link_select  signoff run +110.2 func  0            +4.4       0 (GRT)  0     1,733
clean_10           735ef06 fcu_top          signoff run +41.4 func   0            +12.7      0 (GRT)  0     910
clean_10 flat      735ef06 every level      flat timing +24.2 func   0            +5.0       n/a      n/a   n/a
tile_trunk_1       e595927 fcu_top          global rte  -41.4 flow   not read     not read   0 (GRT)  n/a   n/a
tile_trunk_2       e595927 fcu_top          global rte  -147.5 flow  not read     not read   0 (GRT)  n/a   n/a
tile_trunk_3       e595927 fcu_top          global rte  -25.6 flow   not read     not read   0 (GRT)  n/a   n/a
tile_trunk_4       b6e8cdc fcu_top          global rte  +21.4 flow   not read     not read   0 (GRT)  n/a   n/a
tile_trunk_5       e595927 fcu_top          global rte  -4.6 flow    not read     not read   0 (GRT)  n/a   n/a
tile_trunk_6       e595927 fcu_top          global rte  +25.9 flow   not read     not read   0 (GRT)  n/a   n/a
tile_trunk_7       e595927 fcu_top          global rte  -24.5 flow   not read     not read   0 (GRT)  n/a   n/a
tile_trunk_8       effc77a fcu_top          global rte  -24.5 flow   not read     not read   0 (GRT)  n/a   n/a
cand_1             d7f83b8 fcu_tile         signoff run +15.3 func   0            +10.0      0 (GRT)  0     3,753
cand_1             d7f83b8 fcu_link_select  signoff run +112.0 func  0            +4.6       0 (GRT)  0     1,734
cand_1             d7f83b8 fcu_top          signoff run +20.6 func   0            -4.3       0 (GRT)  0     859
cand_1 flat        d7f83b8 every level      flat timing +20.6 func   0            -5.4       n/a      n/a   n/a
cand_2             effc77a fcu_top          ECO stopped not read     not read     not read   0 (GRT)  n/a   n/a
clock_eco_t1       dc6ac99 fcu_top          ECO stopped not read     not read     not read   n/a      0     n/a
clock_eco_t3b      d3435d9 fcu_top          clock ECO   not read     not read     not read   n/a      0     n/a
refill_cut_before  75767d5 fcu_top          bench       n/a          n/a          n/a        n/a      n/a   n/a
refill_cut_after   5d8323f fcu_top          bench       n/a          n/a          n/a        n/a      n/a   n/a
clean_11           5d8323f fcu_tile         floorplan   n/a          n/a          n/a        n/a      n/a   n/a
clean_12           19c0690 fcu_link_select  signoff run +104.6 func  0            +5.1       0 (GRT)  0     1,726
clean_12           19c0690 fcu_tile         global rte  not read     not read     not read   2 (incr) n/a   n/a
clean_12           c41b532 fcu_tile         signoff run +11.8 func   0            +10.0      2 (incr) 0     3,774
clean_12           c41b532 fcu_top          signoff run -2.9 func    -5.4         +15.0      not read 0     1,081
clean_12 flat      c41b532 every level      flat timing -51.1 func   -158.3       +5.1       n/a      n/a   n/a
exp_st             e0b4340 fcu_top          global rte  +9.9 flow    not read     not read   0 (GRT)  n/a   1,115
clean_13           5a179db fcu_link_select  signoff run +104.6 func  0            +5.1       0 (GRT)  0     1,726
clean_13           5a179db fcu_tile         signoff run +15.4 func   0            +9.5       0 (GRT)  0     3,764
clean_13           e0b4340 fcu_top          signoff run +26.3 func   0            +13.5      0 (GRT)  0     866
clean_13 flat      e0b4340 every level      flat timing +16.5 func   0            +5.1       n/a      n/a   n/a
clean_13           ec80ee3 fcu_top          signoff run +26.3 func   0            +13.5      0 (GRT)  0     866
clean_13 flat      ec80ee3 every level      flat timing +16.5 func   0            +5.1       n/a      n/a   n/a
exp_slew           128a0b4 fcu_top          slack only  +40.1 func   0            +14.5      0 (GRT)  n/a   n/a
clean_14           323a455 fcu_tile         signoff run +15.4 func   0            +9.5       0 (GRT)  0     3,764
clean_14           323a455 fcu_link_select  signoff run +104.6 func  0            +5.1       0 (GRT)  0     1,726
clean_14           323a455 fcu_top          signoff run +40.1 func   0            +14.5      0 (GRT)  0     905
clean_14 flat      323a455 every level      flat timing +16.5 func   0            +5.1       n/a      n/a   n/a
clean_15           323a455 fcu_tile         signoff run +15.4 func   0            +9.5       0 (GRT)  0     3,764
clean_15           323a455 fcu_link_select  signoff run +104.6 func  0            +5.1       0 (GRT)  0     1,726
clean_15           323a455 fcu_top          signoff run +40.1 func   0            +14.5      0 (GRT)  0     905
clean_15 flat      323a455 every level      flat timing +16.5 func   0            +5.1       n/a      n/a   n/a
order_before       44293e4 fcu_top          bench       n/a          n/a          n/a        n/a      n/a   n/a
order_after        da5e378 fcu_top          bench       n/a          n/a          n/a        n/a      n/a   n/a
clean_16           da5e378 fcu_tile         signoff run +15.4 func   0            +9.5       0 (GRT)  0     3,764
clean_16           da5e378 fcu_link_select  signoff run +104.6 func  0            +5.1       0 (GRT)  0     1,726
clean_16           da5e378 fcu_top          signoff run +40.1 func   0            +14.5      0 (GRT)  0     905
================== ======= ================ =========== ============ ============ ========== ======== ===== ===========

Records:

- First synthesis and the choice of LANES (first_synthesis.rst)
- Placement of every level and the top's partition views (placement.rst)
- Merge part-select in the netlist view (merge_part_select.rst)
- Protocol models (protocol_models.rst)
- Scan flush on the placed netlists (scan_flush.rst)
- First clock trees, routing and sign-off runs of the partitions (partition_route_trial.rst)
- Clock trees, routing, ECO and sign-off of the partitions (partition_layout.rst)
- Clock tree, routing and sign-off of the top, flat timing and targets (top_layout.rst)
- Closure round: outlines, clock structure, budgets and resets (closure.rst)
- Closure round 2: routed clock branches, chain heads and capture (closure_round2.rst)
- Release 1.0, not signed off (run clean_2), and release 1.1, signed off (run clean_8) (release.rst)
- Closure round 3: GDS merge, ring root, routed ECO (closure_round3.rst)
- Closure round 4: supply vias, capture constraints, gate groups, reset window (closure_round4.rst)
- Closure round 5: the top's channel, the ECO's hold bound, scan outputs, hold buffer surplus (closure_round5.rst)
- Closure round 6: capture hold through the ECO, slew at the partition pins, the link select's clock pin (closure_round6.rst)
- Closure round 7: the tiles' rst_n budget in shift, and the signed-off run clean_7 (closure_round7.rst)
- Clock power of release 1.1 by part, from clean_8, a first candidate at every level, exp_1, the release 1.2 candidate clean_9 with its clock branch and budget miss, and release 1.2, clean_10 (clock_power.rst, release.rst)
- Clock balance of release 1.2: what sets the latest and earliest branch and tile arrivals in clean_10, the trials tile_trunk_1 to tile_trunk_8 of a drawn trunk and new delay chains, the candidates cand_1 and cand_2, the routed ECO's swaps on clock cells, and the routed clock ECO (trials clock_eco_t1 to clock_eco_t3b) (clock_balance.rst)
- Ring core access: a request that meets the end of a cut REFILL, the bench before and after the mend, the layout runs clean_11 to clean_15 of the mended RTL, the level stations' load enables (exp_st), the top's input slew (exp_slew), and the signed-off runs clean_14 and clean_15 (ring_refill_cut.rst)
- Packing order of broadcast cells: a pointer reset fault that the top bench missed, the packing order bench, and the bench runs before and after it (packer_order.rst)

Areas of the partitions include their four RAMs, except in the route_trial
and layout rows and every signoff run row from ls_r2 on, which give the
sign-off run's standard-cell area. The DRC
column of the layout rows counts the sign-off deck's judged markers in the
windows that it ran on. The route_trial hold
figures are the worst at FF in either mode (shift there). The top's area at placement
includes its five partitions as blocks.
