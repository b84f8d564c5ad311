Runs
====

One row a run that decided something. Slack is setup at the slow corner;
hold is at the fast corner once the clock trees exist.

===== ============ ========= ======== ======== ========= ========== ====== ============== ==========================
run   stage        WNS (ns)  TNS (ns) hold     overflow  DRC        cells  area (um2)     record
===== ============ ========= ======== ======== ========= ========== ====== ============== ==========================
r01   synthesis    -0.85     -        -        -         -          25,592 1,002,196      widths 10 to 14, r01_width
r02a  placement    +0.737    0        -        none      -          23,425 407,900 cells  first outline, r02_placement
r02b  placement    +0.800    0        -        none      -          25,592 432,300 cells  derived outline, r02_placement
===== ============ ========= ======== ======== ========= ========== ====== ============== ==========================

Synthesis slack is the synthesizer's ideal-clock estimate before placement
and repair.
