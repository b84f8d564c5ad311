r18: release 1.1's layout timed at 7.407 ns
=============================================

Before any change for the 135 MHz grade we timed the layout of release 1.1
(commit 7bff322, built again from its own checkout, flow at 8.51 ns) with the
constraints of the fast grade. Sign-off ran its timing group alone on that
layout (``signoff run signoff/tdmd_135.toml --only timing`` with its own
``--out``), and ``scripts/path_groups.tcl`` sorted every failing ``clk_dmd``
endpoint of its slow-corner extraction into the path groups of the design:

::

    FAIL  slack        41 of 42 items passed, 78 s
            fail setup/func/slow_1p08V_125C: -0.23855 ns (at least 0), u_sram1.u_macro/A_DOUT[27] to
            u_datapath0.u_diversity.read_word_q[0][27]$_DFF_P_/D; 128 of 6976 endpoints miss, by 12.52 ns in all
    PASS  clocks       16 of 16 items passed, 159 s
    PASS  sdc          21 of 21 items passed, 159 s
    figures: period_ns=7.407 setup_slack_ns=-0.23855 hold_slack_ns=0.056542

The group script times the same extraction in a session of its own and
reads each endpoint's worst path, so its figures sit up to 0.03 ns below
sign-off's. Groups with no endpoint under their bound are left out.

==================== ===== ========= =============================================================
group                count worst (ns) cause
==================== ===== ========= =============================================================
SRAM read            128   -0.267    macro clock to output (6.77 ns derated), the bank select and
                                     the scan flop's setup after it; no logic to take out
L1 derotator         7     -0.185    the two 10 x 14 products and their sum, built for 8.51 ns
estimators           10    -0.126    amplitude update: context select, then a subtract, a shift
                                     and an add, two carry chains in a row
A1 error reserve     15    -0.080    L2: each conditional negation built as an incrementer ahead of
                                     the adders (under the 0.6 ns reserve by 0.68 ns)
L3 loop filter       7     -0.062    error through the gain shifts into the four-term phase sum
demapper             2     -0.039    configuration gain product into the overlay LLR
==================== ===== ========= =============================================================

No endpoint failed in the SRAM inputs, the clock-gate enables, L0, the
diversity unit apart from the read, the output and credit logic, the ports
or the derotated reserve (0.3 ns). Hold at the fast corner does not depend
on the period and stayed +0.057 ns.

The rows held 456,654 um2 of cells at 52.6%, so closure could spend about
3,560 um2 before the 53% bound, spares included.

What followed: an early clock for the SRAMs in the clock tree stage, L2
written as sums of single carry bits with a hand-written carry-save row
for each of zI - S and zI + S, and the estimators' averages as one
three-term sum each. The paths of L1, L3 and the demapper were left to
timing repair, since they miss by a few gate delays. Run r19 has the trials.
