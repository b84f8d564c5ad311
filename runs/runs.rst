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
r03a  sign-off     +0.845    0        +0.059   none      0          -      462,240 cells  spares short, r03_first_signoff
r03b  sign-off     +0.769    0        +0.028   none      0          30,399 458,695 cells  29 checks pass, r03_first_signoff
r04   sign-off     +0.769    0        +0.028   none      0          30,399 458,695 cells  SIGNOFF PASS, r04_release_signoff
r05b  route        +0.720    0        +0.057   none      0          -      459,232 cells  1,217 um outline, skew over, r05_outline_trial
===== ============ ========= ======== ======== ========= ========== ====== ============== ==========================

Synthesis slack is the synthesizer's ideal-clock estimate before placement
and repair. Sign-off rows take the command's own figures, at the slow corner
for setup and the fast corner for hold, with cells counted as placed (fill
aside).
