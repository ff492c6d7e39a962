Runs
====

Each row is a run that decided something. Slack is at the slow corner in func mode, on the clock named, from the
run's own report. Placement figures use parasitics estimated from placement and ideal clocks.

.. table::

   ===  ==========================  =================  ===============  ================  ==========  =========  =====  ======================
   run  RTL (commit)                stage reached      WNS              TNS               hold (TT)   overflow   DRC    area
   ===  ==========================  =================  ===============  ================  ==========  =========  =====  ======================
   01   first RTL (2221920)         synthesis          not judged       not judged        not judged  n/a        n/a    91,825 cells at 64 slots
   01   2221920 with SLOTS = 48     synthesis          not judged       not judged        not judged  n/a        n/a    96,210 cells, 25,278 um2
   02   2221920 with SLOTS = 48     placement          -317.5 ps core   -871,651 ps       -9.0 ps     4 GCells   n/a    28,195 um2 placed
   03   e0c5959                     placement          -424.7 ps core   -1,062,416 ps     not run     1 GCell    n/a    97,831 cells
   04   94d950e                     placement          -347.8 ps core   -851,200 ps       not run     not run    n/a    97,284 cells
   05   e0c5959 (run 03 placed)     global route       -514.3 ps core   not recorded      +10.0 ps    0          n/a    120,548 instances
   06   91c1d89                     GDS, sign-off      -208.3 ps core   -343,898 ps       -149.0 ps   0          0      118,322 cells routed
   07   9370ac6                     placement          -159.7 ps core   -10,601 ps        -16.1 ps    9 GCells   n/a    102,258 cells
   08   9370ac6 (flow aad0030)      GDS, no sign-off   -270.7 ps core   -80,900 ps        -5.8 ps     0          0      118,602 instances
   09   be09eaf                     placement          -170.1 ps core   -5,919 ps         -16.2 ps    4 GCells   n/a    107,332 cells
   10   be09eaf                     GDS, sign-off      -197.3 ps core   -97,420 ps        -13.5 ps    0          0      128,019 cells routed
   11   e6075b8 (flow 6b29dde)      GDS, sign-off      -144.6 ps core   -32,107 ps        -57.9 ps    0          0      130,432 cells
   12   e6075b8 (run 11 + ECO)      GDS, checks only   -125.1 ps core   -7,540 ps         -0.6 ps     n/a        0      131,550 cells
   13   6a70751 (clock gates)       placement          -79.6 ps core    -2,039 ps         -16.3 ps    34 GCells  n/a    120,675 instances
   14   6a70751 (flow d3e6ddd)      placement          -2.3 ps core     -7.7 ps           -16.3 ps    40 GCells  n/a    120,678 instances
   15   6a70751 (flow 9fff208)      global route       -2.4 ps core     -8.6 ps           +10.0 ps    0          n/a    126,693 cells
   16   6a70751 (flow db1b4b9)      GDS, partial       -21.8 ps core    -49 ps            -30.6 ps    0          0      127,267 cells
   17   9b5f1cb (flow 158fd0e)      GDS, sign-off      +6.4 ps core     0 ps              +16.4 ps    0          0      129,109 cells
   18   9b5f1cb (release 76edb68)   release, sign-off  +6.4 ps core     0 ps              +16.4 ps    0          0      129,109 cells
   19   9b5f1cb (flow 752bc5b)      routed ECO         -33.2 ps core    -160.9 ps         +8.3 ps     0          0      129,015 cells
   20   9b5f1cb (flow 812e37d)      routed ECO         -0.27 ps core    -0.53 ps          +3.5 ps     0          0      128,359 cells
   21   c9c7fca (release 2632b82)   release, sign-off  +6.1 ps core     0 ps              +18.4 ps    0          0      131,100 cells
   ===  ==========================  =================  ===============  ================  ==========  =========  =====  ======================

The RTL at commit 85657ad synthesized to 97,676 cells (25,487 um2, macros included). Run 05's hold figure is after
repair with delay cells at the placement estimate, and its slack is at global route before repair. Run 07's hold is
with ideal clocks, before the tree. Run 06's figures are extracted: setup in func, hold in shift and capture (func
hold is +14.3 ps at TT), and DRC is the router's count. Run 08's slack and hold are at global route after repair,
and its DRC is the router's count. Its build was lost before sign-off. Run 10's figures are extracted, as run 06's:
setup in func at SS, hold in shift and capture at TT (-27.0 ps at FF), and DRC is the router's count, with signoff's
drc passing. Run 11's figures are from its full ``signoff run`` on the routed layout: setup in func at SS, hold in
capture at TT (-69.6 ps at FF), and DRC is the router's count, with signoff's drc passing. At global route after
repair it read -73.2 ps and -11.5 ns. runs/signoff.csv holds the figures that ``signoff run --record`` wrote for run
11. Run 12 is the routed ECO (flow/pnr/eco_test.tcl, eco.tcl, eco_route.tcl) on run 11's routed database: its
figures are from the project's timing check on the extracted wires (hold in every mode at TT; -13.4 ps at FF), and
its DRC is the router's count; no signoff run was made on it. Run 13's overflow is the placement stage's
congestion estimate (runs/13-clock-gates.rst). Run 14 is run 13's RTL placed with the placement stage's setup repair
(runs/14-placement-repair.rst); its overflow is the same estimate, and a scratch session showed that the gated clock
nets are not its cause. Run 15 takes run 14's placement through the trees and global routing
(runs/15-trees-and-global-route.rst); its slack and hold are the global-route stage's own after repair and rerouting
(hold at the worst corner), with critical nets routed by layer resistance. Run 16 routes run 15 in detail and
through the routed ECO to GDS (runs/16-routed-gated.rst); its slack is from signoff's slack group on the final
layout (setup in func at SS; hold in shift and capture at TT, func hold met), its DRC is the router's count, and its
cell count is the ECO report's. No full sign-off run was made on it. Run 17 is the fixed outline with the clock port
buffers, scan enable tree and spare cells (runs/17-closure-round.rst): its slack is the project's timing report on
the routed, extracted final database (setup in func at SS; hold in shift and capture at TT, and every mode and
corner met), its overflow is the placement stage's estimate and the global route's, both none, its DRC is the
router's count with signoff's drc passing, and its cell count is the cell-mix check's, spare cells left out. Run 18
is the release run (runs/18-release.rst): a clean clone of commit 76edb68, an empty build folder and one ``make
signoff NUM_THREADS=12``, with ``signoff run --release`` on the same build. It gave run 17's layout again, and its
figures are counted as run 17's are; signoff's verdict was SIGNOFF PASS in its ``--record`` run and in its ``--release`` run, and ``make signoff`` failed only on the project's clock report (core insertion 405.3 ps at SS).

Run 20 (runs/20-gated-branches.rst) is a clean build of the flow of commit 812e37d. Its figures are the ECO's last
route on its own extraction, before the threshold swaps: setup in func at SS, func hold at the worst corner, and
the router's DRC count. Its swap stage lost the wires of 20 nets, so no signoff ran on it.
Run 21 (runs/21-rtl-mends.rst) is a clean build of commit c9c7fca, the RTL with the mends of four faults, taken on
through the last-repair stages of commit 2416eb8, ``make signoff`` at commit 8d881b2 and ``make release`` at commit
2632b82 on the same build folder, which is release 1.1. Its
figures are the final database's: setup in func at SS and hold at TT from the project's timing report, the router's
DRC count, and the cell mix's count of standard cells. At the global route it read -6.06 ps.

The RTL was frozen at commit 91c1d89 for run 06. The changes since then each name their reason: commit 9370ac6 (run
07) from run 06's timing report, commit be09eaf (runs 09 and 10) from run 07's placed timing report, commit
8553501, the fix of finding P2 of the Murphi pipeline model (placed first in run 11), and commit e6075b8 (run 11),
the write crossbar's stage register, from run 10's setup report. Commit 6a70751 (run 13) adds the clock gates that
the plan lists and the RTL lacked. Commit 9b5f1cb (run 17) gives TIMEOUT a reset value that the buffer rides
through (design review finding T1). Commits a9fc6b7, 5b4bb2a and c9c7fca (run 21) mend four faults that lost or
miscounted fragments at legal input, each shown by a bench run (runs/21-rtl-mends.rst).
