..
   ==========================================================================
   index.rst : table of the runs that decided something
   ==========================================================================

============
Run table
============

Each row is a run whose result decided a change. Setup is the worst slack
at the slow corner and hold at the fast corner, in ns; area is the
standard-cell area without fill, in um2. A dash marks a figure that the
stage does not give. The record of each run is named in the last column.

===== ========== ======================== ======= ===== ====== ======== ===== ========= =======================================
Level Date       Stage reached            Setup   TNS   Hold   Overflow DRC   Area      Record
===== ========== ======================== ======= ===== ====== ======== ===== ========= =======================================
part  2026-12-22 synthesis, 6 lanes       +0.02   0     -      -        -     226,050   ``2026-12-22-trial-synthesis.rst``
part  2026-12-22 synthesis, 8 lanes       -0.21   -3.19 -      -        -     281,436   ``2026-12-22-trial-synthesis.rst``
part  2026-12-22 placement                -0.22   -     -      -        -     -         ``2026-12-22-placement.rst``
part  2026-12-22 placement                +0.28   0     -      -        -     335,457   ``2026-12-22-placement.rst``
top   2026-12-22 placement                +0.17   0     -0.45  -        -     -         ``2026-12-22-placement.rst``
top   2026-12-22 placement, RTL           +0.52   0     -      -        -     -         ``2026-12-22-top-crossings.rst``
part  2026-12-22 sign-off                 +0.030  0     +0.008 0        0     356,871   ``2026-12-22-partition-signoff.rst``
part  2026-12-23 sign-off (PASS)          +0.008  0     +0.023 0        0     357,103   ``2026-12-22-partition-signoff.rst``
top   2026-12-23 sign-off                 +0.364  0     +0.098 0        0     255,720   ``2026-12-23-top-signoff.rst``
top   2026-12-23 hand-off views           +0.325  0     +0.078 -        -     -         ``2026-12-23-hand-off-views.rst``
part  2026-12-23 sign-off, 4:1            +0.185  0     +0.090 0        0     357,315   ``2026-12-23-closure.rst``
top   2026-12-23 sign-off, 4:1            +0.411  0     +0.088 0        0     261,789   ``2026-12-23-closure.rst``
top   2026-12-23 DRC, extra rules         -       -     -      -        0     -         ``2026-12-23-drc-extra-rules.rst``
part  2026-12-23 release (PASS)           +0.185  0     +0.090 0        0     357,315   ``2026-12-23-release.rst``
top   2026-12-23 release (FAIL)           +0.411  0     +0.088 0        0     261,789   ``2026-12-23-release.rst``
top   2026-12-23 1.1 change, route        -12.99  -     +0.07  -        0     -         ``2026-12-23-release-1.1.rst``
top   2026-12-23 1.1 sign-off             -0.092  -     +0.079 0        0     263,040   ``2026-12-23-release-1.1.rst``
top   2026-12-23 1.1 sign-off             +0.153  0     +0.089 0        0     263,594   ``2026-12-23-release-1.1.rst``
top   2026-12-23 1.1 release (FAIL)       +0.153  0     +0.089 0        0     263,594   ``2026-12-23-release-1.1.rst``
top   2026-12-23 1.1 sign-off, 2nd        +0.254  0     +0.089 0        0     263,745   ``2026-12-23-release-1.1-clean.rst``
part  2026-12-23 clean, release           +0.185  0     +0.090 0        0     357,315   ``2026-12-23-release-1.1-clean.rst``
top   2026-12-23 clean, release           +0.411  0     +0.088 0        0     261,789   ``2026-12-23-release-1.1-clean.rst``
top   2026-12-23 1.1 clean, release       +0.254  0     +0.089 0        0     263,745   ``2026-12-23-release-1.1-clean.rst``
part  2026-12-23 2.0 timing, margin       +0.341  0     +0.047 0        -     -         ``2026-12-23-release-2.0-layout.rst``
part  2026-12-23 2.0 timing, ports        +0.633  0     +0.109 0        -     363,566   ``2026-12-23-release-2.0-layout.rst``
top   2026-12-23 2.0 clock, free          -10.02  -449  +0.09  -        -     -         ``2026-12-23-release-2.0-layout.rst``
top   2026-12-23 2.0 clock, named         -0.04   -0.04 +0.10  -        -     -         ``2026-12-23-release-2.0-layout.rst``
top   2026-12-23 2.0 timing, wide         +0.693  0     +0.102 0        -     279,990   ``2026-12-23-release-2.0-layout.rst``
top   2026-12-23 2.0 sign-off             +0.582  0     +0.112 0        0     286,782   ``2026-12-23-release-2.0-layout.rst``
part  2026-12-23 2.0 clean (PASS)         +0.633  0     +0.109 0        0     363,566   ``2026-12-23-release-2.0.rst``
top   2026-12-23 2.0 clean (OPEN)         +0.582  0     +0.112 0        0     286,782   ``2026-12-23-release-2.0.rst``
part  2026-12-23 2.0 release (PASS)       +0.633  0     +0.109 0        0     363,566   ``2026-12-23-release-2.0.rst``
top   2026-12-23 2.0 release (FAIL)       +0.582  0     +0.112 0        0     286,782   ``2026-12-23-release-2.0.rst``
both  2026-12-24 Liberty 0.1.4            +0.554  0     +0.088 -        -     -         ``2026-12-24-liberty-revisions.rst``
top   2026-12-24 2.0 DRC, extra           -       -     -      -        0     -         ``2026-12-24-drc-extra-rules.rst``
top   2026-12-24 2.1 patch, layers        -       -     -      -        -     -         ``2026-12-24-release-2.1-change.rst``
top   2026-12-24 2.1 route, chains        +0.57   0     +0.09  -        0     -         ``2026-12-24-release-2.1-change.rst``
top   2026-12-24 2.1 sign-off             +0.365  0     +0.112 0        0     286,782   ``2026-12-24-release-2.1-change.rst``
top   2026-12-24 2.1 sign-off, R1         +0.363  0     +0.112 0        0     286,782   ``2026-12-24-release-2.1-change.rst``
top   2026-12-24 2.1 sign-off             +0.363  0     +0.112 0        0     286,782   ``2026-12-24-release-2.1-change.rst``
top   2026-12-24 2.1 DRC, extra           -       -     -      -        0     -         ``2026-12-24-drc-extra-rules.rst``
part  2026-12-24 2.1 clean (PASS)         +0.633  0     +0.109 0        0     363,566   ``2026-12-24-release-2.1.rst``
top   2026-12-24 2.1 clean, 2.0           +0.582  0     +0.112 0        0     286,782   ``2026-12-24-release-2.1.rst``
top   2026-12-24 2.1 clean (OPEN)         +0.363  0     +0.112 0        0     286,782   ``2026-12-24-release-2.1.rst``
part  2026-12-24 2.1 release (PASS)       +0.633  0     +0.109 0        0     363,566   ``2026-12-24-release-2.1.rst``
top   2026-12-24 2.1 release, 2.0         +0.582  0     +0.112 0        0     286,782   ``2026-12-24-release-2.1.rst``
top   2026-12-24 2.1 release (FAIL)       +0.363  0     +0.112 0        0     286,782   ``2026-12-24-release-2.1.rst``
part  2026-12-24 160: 2.0 at 6.25         -0.195  -1.91 -0.066 -        -     -         ``2026-12-24-grade-160-start.rst``
top   2026-12-24 160: 2.0 at 6.25         -0.173  -2.20 +0.112 -        -     -         ``2026-12-24-grade-160-start.rst``
part  2026-12-24 160: P1 routed           +0.327  0     +0.112 0        -     363,628   ``2026-12-24-grade-160-layout.rst``
part  2026-12-24 160: P2 (PASS)           +0.134  0     +0.108 0        0     363,225   ``2026-12-24-grade-160-layout.rst``
top   2026-12-24 160: T1 clock            -0.16   -     -      -        -     -         ``2026-12-24-grade-160-layout.rst``
top   2026-12-24 160: T5 routed           +0.278  0     +0.115 0        -     -         ``2026-12-24-grade-160-layout.rst``
top   2026-12-24 160: T6 (OPEN)           +0.161  0     +0.100 0        0     277,430   ``2026-12-24-grade-160-layout.rst``
top   2026-12-24 160: T7 routed           +0.136  0     +0.088 0        -     -         ``2026-12-24-grade-160-layout.rst``
top   2026-12-24 160: T8 (OPEN)           +0.132  0     +0.098 0        0     280,582   ``2026-12-24-grade-160-layout.rst``
part  2026-12-24 2.2 clean (PASS)         +0.633  0     +0.109 0        0     363,566   ``2026-12-24-release-2.2.rst``
top   2026-12-24 2.2 clean, 2.0           +0.582  0     +0.112 0        0     286,782   ``2026-12-24-release-2.2.rst``
top   2026-12-24 2.2 clean, 2.1           +0.363  0     +0.112 0        0     286,782   ``2026-12-24-release-2.2.rst``
part  2026-12-24 2.2 clean, 160           +0.134  0     +0.108 0        0     363,225   ``2026-12-24-release-2.2.rst``
top   2026-12-24 2.2 clean, 160           +0.132  0     +0.098 0        0     280,582   ``2026-12-24-release-2.2.rst``
part  2026-12-24 2.2 release, 160         +0.134  0     +0.108 0        0     363,225   ``2026-12-24-release-2.2.rst``
top   2026-12-24 2.2 release, 160         +0.132  0     +0.098 0        0     280,582   ``2026-12-24-release-2.2.rst``
part  2026-12-24 lp: P2 routed            -       -     -      -        -     371,375   ``2026-12-24-release-2.3-layout.rst``
part  2026-12-24 lp: P3 routed            -       -     -      -        -     366,133   ``2026-12-24-release-2.3-layout.rst``
part  2026-12-24 lp: P4 (OPEN)            +0.472  0     +0.100 0        0     362,793   ``2026-12-24-release-2.3-layout.rst``
part  2026-12-24 lp: P5 (OPEN)            +0.626  0     +0.114 0        0     362,789   ``2026-12-24-release-2.3-layout.rst``
top   2026-12-24 lp: T3 (FAIL)            +0.641  0     +0.103 0        0     284,380   ``2026-12-24-release-2.3-layout.rst``
top   2026-12-24 lp: T4 (OPEN)            +0.641  0     +0.103 0        0     284,585   ``2026-12-24-release-2.3-layout.rst``
top   2026-12-24 DRC, extra rules         -       -     -      -        0     -         ``2026-12-24-drc-extra-rules.rst``
part  2026-12-24 2.3 release, lp          +0.626  0     +0.114 0        0     362,789   ``2026-12-24-release-2.3.rst``
part  2026-12-24 2.3 clean, lp            +0.626  0     +0.114 0        0     362,789   ``2026-12-24-release-2.3.rst``
top   2026-12-24 2.3 clean, lp            +0.641  0     +0.103 0        0     284,585   ``2026-12-24-release-2.3.rst``
top   2026-12-24 2.3 release, lp          +0.641  0     +0.103 0        0     284,585   ``2026-12-24-release-2.3.rst``
part  2026-12-24 2.4 clean, 2.0           +0.633  0     +0.109 0        0     363,566   ``2026-12-24-release-2.4.rst``
top   2026-12-24 2.4 clean, 2.0           +0.582  0     +0.112 0        0     286,782   ``2026-12-24-release-2.4.rst``
top   2026-12-24 2.4 clean, 2.1           +0.363  0     +0.112 0        0     286,782   ``2026-12-24-release-2.4.rst``
part  2026-12-24 2.4 clean, 160           +0.134  0     +0.108 0        0     363,225   ``2026-12-24-release-2.4.rst``
top   2026-12-24 2.4 clean, 160           +0.132  0     +0.098 0        0     280,582   ``2026-12-24-release-2.4.rst``
part  2026-12-24 2.4 clean, lp            +0.626  0     +0.114 0        0     362,789   ``2026-12-24-release-2.4.rst``
top   2026-12-24 2.4 clean, lp            +0.641  0     +0.103 0        0     284,585   ``2026-12-24-release-2.4.rst``
part  2026-12-24 2.4 release, 2.0         +0.633  0     +0.109 0        0     363,566   ``2026-12-24-release-2.4.rst``
part  2026-12-24 2.4 release, 160         +0.134  0     +0.108 0        0     363,225   ``2026-12-24-release-2.4.rst``
part  2026-12-24 2.5 working, lp          +0.626  0     +0.114 0        0     362,789   ``2026-12-24-release-2.5.rst``
top   2026-12-24 2.5 working, lp          +0.641  0     +0.103 0        0     284,585   ``2026-12-24-release-2.5.rst``
part  2026-12-24 2.5 clean, 2.0           +0.633  0     +0.109 0        0     363,566   ``2026-12-24-release-2.5.rst``
top   2026-12-24 2.5 clean, 2.0           +0.582  0     +0.112 0        0     286,782   ``2026-12-24-release-2.5.rst``
top   2026-12-24 2.5 clean, 2.1           +0.363  0     +0.112 0        0     286,782   ``2026-12-24-release-2.5.rst``
part  2026-12-24 2.5 clean, 160           +0.134  0     +0.108 0        0     363,225   ``2026-12-24-release-2.5.rst``
top   2026-12-24 2.5 clean, 160           +0.132  0     +0.098 0        0     280,582   ``2026-12-24-release-2.5.rst``
part  2026-12-24 2.5 clean, lp            +0.626  0     +0.114 0        0     362,789   ``2026-12-24-release-2.5.rst``
top   2026-12-24 2.5 clean, lp            +0.641  0     +0.103 0        0     284,585   ``2026-12-24-release-2.5.rst``
part  2026-12-24 2.5 release, 2.0         +0.633  0     +0.109 0        0     363,566   ``2026-12-24-release-2.5.rst``
part  2026-12-24 2.5 release, 160         +0.134  0     +0.108 0        0     363,225   ``2026-12-24-release-2.5.rst``
part  2026-12-24 2.5 release, lp          +0.626  0     +0.114 0        0     362,789   ``2026-12-24-release-2.5.rst``
top   2026-12-24 2.5 release, lp          +0.641  0     +0.103 0        0     284,585   ``2026-12-24-release-2.5.rst``
part  2026-12-24 3.0 budgets (PASS)       +0.350  0     +0.114 0        0     362,789   ``2026-12-24-budgets-3.0.rst``
top   2026-12-24 fold: A1 clock           -0.65   -     +0.09  -        -     -         ``2026-12-24-folded-layout.rst``
top   2026-12-24 fold: A2 gl. route       -0.345  -     +0.09  -        -     -         ``2026-12-24-folded-layout.rst``
top   2026-12-24 fold: A3 routed          +0.56   0     +0.10  -        -     -         ``2026-12-24-folded-layout.rst``
top   2026-12-24 fold: A4 final           +0.50   0     +0.09  -        -     -         ``2026-12-24-folded-layout.rst``
top   2026-12-24 fold: A5 (FAIL)          +0.382  0     +0.106 -        1     265,646   ``2026-12-24-folded-layout.rst``
top   2026-12-24 fold: A6 final (FAIL)    +0.52   0     +0.10  0        1     266,270   ``2026-12-24-folded-layout.rst``
top   2026-12-25 fold: A7 final           +0.57   0     +0.10  0        0     263,710   ``2026-12-24-folded-layout.rst``
top   2026-12-25 fold: A7 sign-off (PASS) +0.559  0     +0.111 0        0     263,710   ``2026-12-24-folded-layout.rst``
top   2026-12-25 fold: A7 DRC, extra      -       -     -      -        0     -         ``2026-12-24-folded-layout.rst``
part  2026-12-25 3.0 clean, lp            +0.350  0     +0.114 0        0     362,789   ``2026-12-24-release-3.0.rst``
top   2026-12-25 3.0 clean, lp            +0.641  0     +0.103 0        0     284,585   ``2026-12-24-release-3.0.rst``
top   2026-12-25 3.0 clean, fold          +0.559  0     +0.111 0        0     263,710   ``2026-12-24-release-3.0.rst``
part  2026-12-25 3.0 release, lp          +0.350  0     +0.114 0        0     362,789   ``2026-12-24-release-3.0.rst``
top   2026-12-25 3.0 release, fold        +0.559  0     +0.111 0        0     263,710   ``2026-12-24-release-3.0.rst``
top   2026-12-25 sp: F2 placement         +0.01   0     -      -        -     -         ``2026-12-25-sp-layout.rst``
top   2026-12-25 sp: A1 placement         +0.50   0     -      -        -     -         ``2026-12-25-sp-layout.rst``
top   2026-12-25 sp: A1 global route      +0.26   0     +0.10  0        -     -         ``2026-12-25-sp-layout.rst``
top   2026-12-25 sp: A1 change stage      +0.12   0     +0.10  0        0     -         ``2026-12-25-sp-layout.rst``
top   2026-12-25 sp: A2 final             +0.62   0     +0.10  0        0     291,451   ``2026-12-25-sp-layout.rst``
top   2026-12-25 sp: A2 sign-off (FAIL)   +0.599  0     +0.096 0        0     291,451   ``2026-12-25-sp-layout.rst``
part  2026-12-25 sp: workload_sp, lp      +0.350  0     +0.114 0        0     362,789   ``2026-12-25-sp-writer.rst``
part  2026-12-25 3.1 clean, lp            +0.350  0     +0.114 0        0     362,789   ``2026-12-25-release-3.1.rst``
top   2026-12-25 3.1 clean, sp            +0.599  0     +0.096 0        0     291,451   ``2026-12-25-release-3.1.rst``
top   2026-12-25 3.1 DRC, extra, sp       -       -     -      -        0     -         ``2026-12-25-release-3.1.rst``
part  2026-12-25 3.1 release, lp          +0.350  0     +0.114 0        0     362,789   ``2026-12-25-release-3.1.rst``
top   2026-12-25 3.1 release, fold        +0.559  0     +0.111 0        0     263,710   ``2026-12-25-release-3.1.rst``
top   2026-12-25 bist: A1 final           +0.59   0     +0.10  0        0     -         ``2026-12-25-bist-layout.rst``
top   2026-12-25 bist: A2 sign-off (PASS) +0.500  0     +0.091 0        0     302,221   ``2026-12-25-bist-layout.rst``
top   2026-12-25 bist: bench and faults   -       -     -      -        -     -         ``2026-12-25-bist-run.rst``
top   2026-12-25 bist: A3 change stage    -0.30   -     +0.05  -        -     -         ``2026-12-25-bist-layout.rst``
top   2026-12-25 bist: A4 global route    -0.16   -     +0.00  -        -     -         ``2026-12-25-bist-layout.rst``
top   2026-12-25 bist: A5 change stage    -0.18   -     +0.05  0        0     -         ``2026-12-25-bist-layout.rst``
top   2026-12-25 bist: A6 sign-off (PASS) +0.571  0     +0.101 0        0     303,302   ``2026-12-25-bist-layout.rst``
top   2026-12-25 bist: A7 change stage    -0.16   -     +0.08  0        0     -         ``2026-12-25-bist-layout.rst``
part  2026-12-25 3.2 clean, lp            +0.350  0     +0.114 0        0     362,789   ``2026-12-25-release-3.2.rst``
top   2026-12-25 3.2 clean, bist          +0.571  0     +0.101 0        0     303,302   ``2026-12-25-release-3.2.rst``
top   2026-12-25 3.2 DRC, extra, bist     -       -     -      -        0     -         ``2026-12-25-release-3.2.rst``
top   2026-12-25 3.2 release, bist        +0.571  0     +0.101 0        0     303,302   ``2026-12-25-release-3.2.rst``
top   2026-12-25 sp: writer, 3.1 RTL      -       -     -      -        -     -         ``2026-12-25-sp-3.3.rst``
top   2026-12-25 sp: writer, 3.3 RTL      -       -     -      -        -     -         ``2026-12-25-sp-3.3.rst``
top   2026-12-25 sp: B1 final             +0.55   0     +0.10  0        0     -         ``2026-12-25-sp-3.3.rst``
top   2026-12-25 sp: B1 sign-off          +0.540  0     +0.106 0        0     294,009   ``2026-12-25-sp-3.3.rst``
top   2026-12-25 3.3 DRC, extra, sp       -       -     -      -        0     -         ``2026-12-25-release-3.3.rst``
top   2026-12-25 3.3 clean, sp            +0.540  0     +0.106 0        0     294,009   ``2026-12-25-release-3.3.rst``
top   2026-12-26 sp: bound probe, 3.3 RTL -       -     -      -        -     -         ``2026-12-26-sp-bounds.rst``
top   2026-12-26 3.3 wide space, 2.0      -       -     -      -        1     -         ``2026-12-26-release-3.4.rst``
top   2026-12-26 3.4 A1 grid move, place  -       -     -      -        -     -         ``2026-12-26-release-3.4.rst``
top   2026-12-26 3.4 sign-off, 2.0        +0.582  0     +0.112 0        0     286,782   ``2026-12-26-release-3.4.rst``
top   2026-12-26 3.4 sign-off, 2.1        +0.363  0     +0.112 0        0     286,782   ``2026-12-26-release-3.4.rst``
top   2026-12-26 3.4 sign-off, 160        +0.132  0     +0.098 0        0     280,582   ``2026-12-26-release-3.4.rst``
top   2026-12-26 3.4 sign-off, lp         +0.641  0     +0.103 0        0     284,585   ``2026-12-26-release-3.4.rst``
top   2026-12-26 3.4 sign-off, bist       +0.571  0     +0.101 0        0     303,302   ``2026-12-26-release-3.4.rst``
top   2026-12-26 3.4 DRC, extra, 5 tops   -       -     -      -        0     -         ``2026-12-26-release-3.4.rst``
top   2026-12-26 3.4 clean, 2.0           +0.582  0     +0.112 0        0     286,782   ``2026-12-26-release-3.4.rst``
top   2026-12-26 3.4 clean, bist          +0.571  0     +0.101 0        0     303,302   ``2026-12-26-release-3.4.rst``
top   2026-12-26 3.4 release, bist        +0.571  0     +0.101 0        0     303,302   ``2026-12-26-release-3.4.rst``
===== ========== ======================== ======= ===== ====== ======== ===== ========= =======================================

Synthesis slacks are the synthesis tool's estimate of the layout, and the
placement figures are taken with ideal clocks. Overflow counts global
route edges short of tracks. The sign-off rows are whole runs of the
sign-off command, whose main figures stand in ``signoff.csv``. The
hand-off row gives the flat setup and hold of both levels on the same
layout. The release rows are the runs of ``signoff run --release``, at
which the top's open mutant item fails. The Liberty row gives the flat
figures of the 2.0 layout with the kit's cell Liberty, against which the
platform's reads 16 to 23 ps more slack. The 2.1 row marked R1 is the
run of the layout that placed the word cells by their flops, whose
electrical check failed.

The 3.0 budgets row is the derivative partition's sign-off on its
unchanged layout with the budget set of release 3.0. The fold rows are
the layout attempts of the folded top, A1 to A7, of which A7 is the
final layout. A5's row gives sign-off's figures, with one DRC marker.
A6's row gives the flow's figures beside the one DRC marker on which its
sign-off failed. The other attempts' rows give the flow's figures, and
the A7 sign-off row is the whole sign-off run of the final layout. The
A7 DRC row is a run of sign-off's DRC alone with the kit's extra rules.

The sp rows are the layout attempts of the single-port top. F2 and A1
were judged at placement, A1 at global route and at the change stage
with the flow's margins included, and A2 is the final layout. The A2
sign-off row is its whole sign-off run, which failed on the mutant check
alone before the pending list named it. The workload_sp row is the
derivative partition's sign-off with its new bench run on its unchanged
layout.

The 3.1 clean rows are the whole sign-off runs of the clean build of
release 3.1, which also rebuilt every released level with its figures as
before, and the 3.1 release rows the release runs in that checkout. The
DRC row is the single-port top's run of sign-off's DRC alone with the
kit's extra rules, as in the same checkout on every other top.

The sp writer rows are the writer run of the block bench with the
specification's latency and interval limits, on the RTL of release 3.1
(BENCH FAIL at 1,499 and 1,469 cycles) and of release 3.3 (BENCH PASS at
1,297 and 1,268 cycles). B1 is the single-port top's layout of release
3.3, and its sign-off row its whole sign-off run, SIGNOFF OPEN on the
mutant check alone. The 3.3 DRC row is that top's run of sign-off's DRC
alone with the kit's extra rules, in the working build. The 3.3 clean row
is the single-port top's whole sign-off run in the clean build of
release 3.3, which also rebuilt every other released level with its
figures as before.

The sp bound probe is the writer run with the inputs of the record in
place of its case, on the RTL of release 3.3, which gave a latency of
1,299 cycles with the engine idle and found which frames the interval
bound covers.

The bist A3 to A5 and A7 setup figures are the change stage's own
slack, with the partition inputs held 0.75 ns within their budgets. The
3.2 clean rows are the whole sign-off runs of the clean build of release
3.2, which also rebuilt every released level with its figures as before,
and the 3.2 release row the self-test top's release run in that
checkout. The DRC row is the self-test top's run of sign-off's DRC alone
with the kit's extra rules, in the working build.

The 3.3 wide space row is the wide-line space check on the released 4:1
top, rebuilt from the tag of 3.3, with its one place of TM2.bR in the
DRC column. A1 moved the supply line at the grid stage, which changed
the global placement, and was taken out. The 3.4 sign-off rows are the
whole sign-off runs of the five changed tops in the working build of
release 3.4, whose change stage moves that line on the routed database,
and the DRC row their runs of sign-off's DRC alone with the kit's extra
rules. The 3.4 clean rows are whole sign-off runs of the clean build of
release 3.4, which rebuilt every level with its figures as in the
working build, and the 3.4 release row the self-test top's release run
in that checkout.
