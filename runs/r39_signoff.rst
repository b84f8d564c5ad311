r39: sign-off of all eleven levels with the crossing entry and spare check of release 1.5.1
===========================================================================================

``make signoff`` on the working tree of commit 391589f with the crossing
entry of the STICKY clears moved and the new spare check, in a build folder
that started empty. Every level gave SIGNOFF PASS, and the standard block's,
the derivative's and A1's and A2's figures equal those of run r37:

=============== ========== ========== ========== ===================================
level           setup,     hold, fast power      crossings: synchronizer, qualified
                slow                             transfer register
=============== ========== ========== ========== ===================================
``tdmd``        +1.334 ns  +0.079 ns  25.14 mW   22, 171
``tdmd_135``    +0.231 ns  +0.079 ns  28.74 mW   22, 171
``tdmd_a1``     +0.752 ns  +0.079 ns  25.13 mW   22, 171
``tdmd_a1_135`` +0.230 ns  +0.079 ns  28.73 mW   22, 171
``tdmd_a2``     +0.750 ns  +0.079 ns  25.15 mW   22, 171
``tdmd_a2_135`` +0.230 ns  +0.079 ns  28.75 mW   22, 171
``tdmd_1k``     +0.633 ns  +0.066 ns  25.29 mW   22, 171
``tdmd_1k_a1``  +0.633 ns  +0.066 ns  25.29 mW   22, 171
``tdmd_1k_a2``  +0.633 ns  +0.066 ns  25.33 mW   22, 171
``tdmd_b0``     +1.312 ns  +0.085 ns  25.36 mW   22, 175
``tdmd_b0_135`` +0.209 ns  +0.085 ns  28.99 mW   22, 175
=============== ========== ========== ========== ===================================

With the clears in the synchronizer entry (release 1.5), the standard
block's crossing check counted 32 crossings there and 161 under the transfer
register; the ten clear bits now fall to the qualified entry on every level
(B0's transfer register holds its CONTROL bits too).

B0 against run r34 (release 1.5): setup +1.312 and +0.209 ns against +1.297
and +0.194 ns, hold +0.085 against +0.082 ns, and power 25.36 and 28.99 mW
against 25.35 and 28.96 mW, from the two ``pclk`` spare flops and the split
branches. With all three enables set, B0 draws 25.08 and 28.66 mW (``make DESIGN=b0
b0-power-enabled``; 25.06 and 28.63 mW in release 1.5).

Own checks: the scan shift (8 chains, 3 patterns each) and the four-state
check pass on all three designs, the clock latency check passes (15, 9 and
15 items), and the target check passes on B0 and shows the spare reach as
open on the standard block and the derivative:

::

    standard:   OPEN  pclk spare flop within 150 um        4 spare flops for 227 registers, farthest 168.5 um from u_cdc.snapshot_request$_DFFE_PP0P_, 9 registers beyond
    derivative: OPEN  pclk spare flop within 150 um        4 spare flops for 227 registers, farthest 166.3 um from u_rst_apb_sync.s1$_DFF_P_, 11 registers beyond
    B0:         PASS every register has a spare flop on its clock within reach   (make check-spares)
    B0:         PASS signal pins      197 against 197   (B0's abstract against A0's)
    XOR of build/final/tdmd.gds against build/identity/release_1.2/build/final/tdmd.gds on every layer, 35 layers
    PASS: 0 layers or checks differ

Both A0 netlist digests held, the respins' own checks passed (XOR below
Metal1, layers, labels, step proofs, spare use), and B0's placed netlist is
proved equal to its RTL.

The run stopped once before B0's abstract comparison, because ``make
signoff`` did not build A0's package LEF that the comparison reads; the
release runs had built it beforehand with ``make handoff``. ``make signoff``
now builds it first, and the remaining steps were run by hand in the same
folder (B0's own checks, both digests, the identity with release 1.2).

Not run here: ``--release`` (run r40 does it on a clean clone of the
release commit).
