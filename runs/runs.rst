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
   ===  ==========================  =================  ===============  ================  ==========  =========  =====  ======================

The RTL at commit 85657ad synthesized to 97,676 cells (25,487 um2, macros included). No run has been taken through
clock tree synthesis to a saved database, and none has been routed.
