==========
Run record
==========

Every run that decided something is listed below, with its record. Timing is
at SS with 5% OCV and the specification's uncertainty. Hold is the sign-off
command's worst corner in rows of a sign-off run, and FF in the others.
Figures that pass through an SRAM rest on its typical-only view and are
estimates.

===  =============================  =========  ==========  ========  =========  ========  =====  ==============
Run  Level, stage reached           WNS (ps)   TNS (ps)    Hold      Overflow   DRC       Cells  Area (um2)
===  =============================  =========  ==========  ========  =========  ========  =====  ==============
01   lane, synthesis                n/a        n/a         n/a       n/a        n/a       16828  n/a
01   cluster, synthesis (trial)     +4         n/a         n/a       n/a        n/a       21030  n/a
02   lane, detailed placement       +103.3     0           n/a       n/a        n/a       20428  3736 cells
02   cluster, detailed placement    +106.7     0           n/a       n/a        n/a       28491  4628 cells
03   lane, GDS and sign-off         +72.7      0           +5.5      2 tracks   0 router  24270  20353 die
04   lane, GDS and sign-off         +73.9      0           +7.9      0          0         25142  20353 die
04   cluster, GDS and sign-off      +78.7      0           +6.7      0          6271      33073  154149 box
05   both levels flat, final        +69.1      0           +9.1      n/a        n/a       n/a    n/a
06   lane, whole sign-off PASS      +73.9      0           +7.9      0          0         25142  20353 die
06   cluster, whole sign-off PASS   +61.2      0           +12.9     0          0         33363  154149 box
06   both levels flat, final        +62.1      0           +9.1      n/a        n/a       n/a    n/a
07   lane, whole sign-off PASS      +64.8      0           +7.7      0          0         25180  20353 die
07   cluster, whole sign-off PASS   +29.1      0           +10.4     0          0         33625  154149 box
07   both levels flat, final        +59.3      0           +9.0      n/a        n/a       n/a    n/a
08   lane, ECO 1, flow              +51.1      0           +8.1      n/a        0 router  25347  20353 die
09   lane, ECO 2, flow              +51.1      0           +7.8      n/a        0 router  25393  20353 die
09   eco lane, sign-off checks      +59.8      0           +7.5      0          0         25393  20353 die
09   eco both levels flat           +51.2      0           +7.8      n/a        n/a       n/a    n/a
10   lane, release PASS             +64.8      0           +7.7      0          0         25180  20353 die
10   cluster, release PASS          +29.1      0           +10.4     0          0         33625  154149 box
10   eco lane, release PASS         +59.8      0           +7.5      0          0         25393  20353 die
10   eco cluster, release PASS      +29.2      0           +10.4     0          0         33625  154149 box
10   eco both levels flat           +51.2      0           +7.8      n/a        n/a       n/a    n/a
11   fast lane, placement           +100.1     0           n/a       n/a        n/a       20379  47.2% util.
11   fast cluster, placement        +120.0     0           n/a       n/a        n/a       27968  77.7% util.
11   fast lane, sign-off PASS       +89.5      0           +7.7      0          0         24260  20472 die
11   fast cluster, first routed     +10.2      0           +12.5     0          n/a       33904  154483 box
11   fast both levels flat, first   -0.5       -0.5        +9.1      n/a        n/a       n/a    n/a
11   fast cluster, sign-off PASS    +44.1      0           +12.7     0          0         33975  154483 box
11   fast both levels flat, final   +38.7      0           +9.1      n/a        n/a       n/a    n/a
12   lane, release PASS             +64.8      0           +7.7      0          0         25180  20353 die
12   cluster, release PASS          +29.1      0           +10.4     0          0         33625  154149 box
12   eco lane, release PASS         +59.8      0           +7.5      0          0         25393  20353 die
12   eco cluster, release PASS      +29.2      0           +10.4     0          0         33625  154149 box
12   fast lane, release PASS        +89.5      0           +7.7      0          0         24260  20472 die
12   fast cluster, release PASS     +44.1      0           +12.7     0          0         33975  154483 box
12   fast both levels flat          +38.7      0           +9.1      n/a        n/a       n/a    n/a
13   fast lane, first recovered     +94.6      0           +3.7      n/a        n/a       21019  20472 die
13   fast cluster, first recovered  +28.5      0           +5.2      n/a        n/a       29344  154483 box
13   fast lane, hold recovery PASS  +94.6      0           +3.7      0          0         21017  20472 die
13   fast cluster, recovery PASS    +38.7      0           +6.0      0          0         29647  154483 box
13   fast both levels flat          +61.5      0           +6.1      n/a        n/a       n/a    n/a
14   lane, release PASS             +64.8      0           +7.7      0          0         25180  20353 die
14   cluster, release PASS          +29.1      0           +10.4     0          0         33625  154149 box
14   eco lane, release PASS         +59.8      0           +7.5      0          0         25393  20353 die
14   eco cluster, release PASS      +29.2      0           +10.4     0          0         33625  154149 box
14   fast lane, release PASS        +94.6      0           +3.7      0          0         21017  20472 die
14   fast cluster, release PASS     +38.7      0           +6.0      0          0         29647  154483 box
14   fast both levels flat          +61.5      0           +6.1      n/a        n/a       n/a    n/a
15   fast lane, spares PASS         +93.5      0           +3.4      0          0         21549  20472 die
15   fast cluster, spares PASS      +53.3      0           +6.5      0          0         29868  154483 box
15   fast both levels flat          +43.0      0           +6.2      n/a        n/a       n/a    n/a
15   fast lane ECO 3 PASS           +93.5      0           +3.1      0          0         21549  20472 die
15   fast cluster ECO 3 PASS        +53.3      0           +6.5      0          0         29868  154483 box
15   fast ECO 3 both levels flat    +43.0      0           +6.2      n/a        n/a       n/a    n/a
16   lane, release PASS             +64.8      0           +7.7      0          0         25180  20353 die
16   cluster, release PASS          +29.1      0           +10.4     0          0         33625  154149 box
16   eco lane, release PASS         +59.8      0           +7.5      0          0         25393  20353 die
16   eco cluster, release PASS      +29.2      0           +10.4     0          0         33625  154149 box
16   fast lane, release PASS        +93.5      0           +3.4      0          0         21549  20472 die
16   fast cluster, release PASS     +53.3      0           +6.5      0          0         29868  154483 box
16   fast lane ECO 3, release PASS  +93.5      0           +3.1      0          0         21549  20472 die
16   fast cluster ECO 3, rel. PASS  +53.3      0           +6.5      0          0         29868  154483 box
16   fast both levels flat          +43.0      0           +6.2      n/a        n/a       n/a    n/a
18   fast lane ECO 4, s/o PASS      +93.5      0           +3.3      0          0         21549  20472 die
18   fast cluster ECO 4, s/o PASS   +53.3      0           +6.5      0          0         29868  154483 box
18   fast both levels flat, ECO 4   +43.0      0           +6.2      n/a        n/a       n/a    n/a
19   lane, release PASS             +64.8      0           +7.7      0          0         25180  20353 die
19   cluster, release PASS          +29.1      0           +10.4     0          0         33625  154149 box
19   eco lane, release PASS         +59.8      0           +7.5      0          0         25393  20353 die
19   eco cluster, release PASS      +29.2      0           +10.4     0          0         33625  154149 box
19   fast lane, release PASS        +93.5      0           +3.4      0          0         21549  20472 die
19   fast cluster, release PASS     +53.3      0           +6.5      0          0         29868  154483 box
19   fast lane ECO 3, release PASS  +93.5      0           +3.1      0          0         21549  20472 die
19   fast cluster ECO 3, rel. PASS  +53.3      0           +6.5      0          0         29868  154483 box
19   fast lane ECO 4, release PASS  +93.5      0           +3.3      0          0         21549  20472 die
19   fast cluster ECO 4, rel. PASS  +53.3      0           +6.5      0          0         29868  154483 box
19   fast both levels flat, ECO 4   +43.0      0           +6.2      n/a        n/a       n/a    n/a
===  =============================  =========  ==========  ========  =========  ========  =====  ==============

Records:

- Run 01, trial synthesis and read banks (01_trial_synthesis.rst)
- Run 02, first placement of both levels (02_first_placement.rst)
- Run 03, lane routed, first whole sign-off (03_lane_route_signoff.rst)
- Run 04, both levels to GDS, whole sign-off of each (04_both_levels_signoff.rst)
- Run 05, gate-level bench and flat timing (05_gate_level_and_flat.rst)
- Run 06, chains behind the lanes, grid and drop, both levels signed off,
  RTL freeze (06_signoff_pass.rst)
- Run 07, base closure rebuilt from a clone, ECO room, review findings
  (07_closure.rst)
- Run 08, ECO 1, the drop-test margin (08_eco1_margin.rst)
- Run 09, ECO 2, the all-dropped flag (09_eco2_flag.rst)
- Run 10, release runs of both revisions from a clean clone, release 1.0
  (10_release.rst)
- Run 11, the 1.1 GHz grade at both levels, and ECO 1's disturbance checks
  (11_fast_grade.rst)
- Run 12, release run of both 1.0 revisions and the grade from a clean
  clone, release 1.1 (12_release.rst)
- Run 13, hold recovery of the 1.1 GHz grade, both levels signed off
  (13_hold_recovery.rst)
- Run 14, release run of both 1.0 revisions and the recovered grade from a
  clean clone, release 1.2 (14_release.rst)
- Run 15, spare cells, lane clock balance and ECO 3 of the grade, each
  level signed off (15_spares_eco3.rst)
- Run 16, release run of both 1.0 revisions, the grade with spares and its
  ECO 3 revision from a clean clone, release 1.3 (16_release.rst)
- Run 17, hold of the grade lane's scan hops after the clock tree, release
  1.2 against run 15 (17_scan_hops.rst)
- Run 18, ECO 4 on the ECO 3 revision at both levels, each level signed off
  (18_eco4.rst)
- Run 19, release run of both 1.0 revisions, the grade, its ECO 3 and its
  ECO 4 revision from a clean clone, release 1.4 (19_release.rst)
