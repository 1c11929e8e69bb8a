Runs
====

One row a run that decided something. Timing is setup at SS with 5% OCV and
30 ps of uncertainty; before the clock trees the clocks are ideal and the
parasitics are estimated from placement. Area is standard cells without taps
and macros. Overflow is the global route's.

========== ======= ============ ======== ======== ========== ======== ===== ========== ===========
Run        Commit  Stage        WNS (ps) TNS (ps) Hold (ps)  Overflow DRC   Area (um2) Cells
========== ======= ============ ======== ======== ========== ======== ===== ========== ===========
place-1    b5ce90b placement    +41.7    0        +13.8      0        n/a   7,695      50,579
drop-1     b5ce90b power grid   n/a      n/a      n/a        n/a      n/a   n/a        n/a
ci-1       36573b9 RTL bench    n/a      n/a      n/a        n/a      n/a   n/a        n/a
route-1    b5ce90b detailed route -15.2  -28.3      -0.0       0        0     n/a        n/a
scan-sim-1 b5ce90b placement    n/a      n/a      n/a        n/a      n/a   n/a        n/a
========== ======= ============ ======== ======== ========== ======== ===== ========== ===========

Each run's record is ``runs/NAME/record.rst``.
