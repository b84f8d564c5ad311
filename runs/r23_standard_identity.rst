r23: the standard block as released
===================================

Release 1.3 adds the derivative beside the standard block, and changes files
that the standard block's four levels read: the flow scripts that place the
SRAMs and hang their early clock (which now find each macro's datapath,
ensemble and bank from the diversity registers that drive it), the settings
(which name the derivative's file), the synthesis and equivalence scripts
(which take the design from make), the Makefile, and the assertions of the
diversity and output units. An equivalent netlist would not be enough: in
run r19 a change of the RTL alone moved the tree to 0.218 ns of skew. So the
standard block was built from synthesis to GDS twice, once from a checkout
of commit 498991c (release 1.2) and once from the working tree of commit
ab60cff with the assertion change of c2ec195 and the later tree, and the two
were compared with ``make identity``:

::

    7a546543fb7e88d4...f9bfab91  /var/cache/.../ref_498991c/build/synth/tdmd_synth.v
    7a546543fb7e88d4...f9bfab91  build/synth/tdmd_synth.v
    XOR of build/final/tdmd.gds against .../ref_498991c/build/final/tdmd.gds on every layer, 35 layers
    PASS  Metal5.drawing      67/0        37348     37348 shapes  0 differences
    PASS  instances of the top cell: 0 differ
    PASS: 0 layers or checks differ

The routed DEF files were equal byte for byte too. The GDS files differ
only in their header's date, which the XOR does not read. The netlist's
digest is kept in ``runs/standard_netlist.sha256``, and CI checks every
new synthesis of the standard block against it (``make netlist-digest``).
The comparison was made again after the last change to a file that the
standard block reads (the hand-off rules aside, which make no netlist or
layout), with the same result.

``make identity-bad`` shows both checks failing: the digest on a copy of
the netlist with one inverter resized, and the XOR on a copy of the GDS
without one Metal4 shape (``FAIL Metal4.drawing 50/0``).

Left unchecked: the XOR compares shapes, not text labels, so a renamed
pin label would pass it; the DEF, which carries the names, matched byte for
byte.
