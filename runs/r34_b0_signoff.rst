r34: B0 signed off at both grades
=================================

Sign-off judged B0's layout 7 of run r32 as ``tdmd_b0`` (8.51 ns, the
standard grade's limits) and ``tdmd_b0_135`` (7.407 ns), with ``--record``,
and the figures went into ``runs/signoff.csv``. The main bench of both levels
is the locked bench with its eight runs, at CONTROL's reset value, and B0's
own bench with its eleven runs is an extra bench for coverage and mutants.

::

    SIGNOFF PASS tdmd_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tdmd_b0_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    note: lines: 97.1% by the design's own bench alone, which is what binds at a release
    note: branches: 96.8% by the design's own bench alone, which is what binds at a release
    note: all: 90.0% by the design's own bench alone, which is what binds at a release
    note: survivor 3 (all): rtl/b0/tdmd_regs.sv:193: the case match for 'CONTROL_WORD: begin' stuck at 1, in the logic of u_cdc.overlay_en_next

=============================== =============== =============== ===============
figure                          ``tdmd_b0``     ``tdmd_b0_135`` limit
=============================== =============== =============== ===============
setup, slow corner              +1.297 ns       +0.194 ns       met
hold, fast corner               +0.082 ns       +0.082 ns       met
power, enables at reset         25.346 mW       28.959 mW       26.5 / 30.4 mW
power, every enable set         25.057 mW       28.629 mW       26.5 / 30.4 mW
static IR drop                  0.069%          0.079%          3%
clock skew (sign-off's)         0.169 ns        0.169 ns        -
mutants caught                  28 of 30,       the same        26 of 30,
                                20 of 20                        14 of 20
cells from synthesis            25,155          the same        about 25,000
=============================== =============== =============== ===============

The power with every enable set is sign-off's power check alone (``make
DESIGN=b0 b0-power-enabled``), on configurations whose bench runs B0's
workload with CONTROL = 0x7 first on the same layout. It is 0.3 mW lower than
at reset, because the overlay gate holds the LLRs of unlocked carriers at 0
until their loops lock.

Both levels take the same layout and netlist.

The own checks of B0 passed on the same layout: scan shift through the eight
chains, the four-state check after reset, the rows at 52.7%, spares 2.06%
with a spare flop within 141.5 um of every register, clk_dmd skew 0.176 ns,
the SRAM lead 0.38 to 0.41 ns at the slow corner, the mean arrival within 0.1 ns of release
1.0's at every corner (+0.006 ns at the slow one), the placed netlist's
proof against B0's RTL, and the abstract against A0's (outline, 197 signal
pins and both supply pins alike; 195 pins have other antenna figures, which
follow B0's cells). B0's package passed the package check.

The undecided mutant changes the transfer register's copy of CONTROL bit 2
in a transfer whose mask leaves CONTROL out, which no copy takes, so by our
reading no port shows it; the release history lists it. Not run: sign-off of
the other layouts of run r32 but layout 9, and a proof of B0's RTL against
A0's and A2's with the enables held, which the equivalence checker cannot
make.
