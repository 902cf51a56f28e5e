Extraction against sign-off on release 2.0
==========================================

Release 2.0 (run release-2.0a) is the 100 MHz grade of the block. Its final stage wrote a SPEF
for each corner with the layout tool's own extract_parasitics, and sign-off extracted the same
DEF again with OpenROAD. On a 370 um net the two read 0.046 pF and 0.062 pF, which is why the
slew ECO lists every driver over 75% of a limit (SHARE 0.75 in scripts/slew_violators.tcl).
We compared the two extractions net by net, found the cause, and added a setting that makes
the flow's SPEF files the same as sign-off's.

The comparison is made by ``scripts/spef_compare.py``. A net's total is its ground capacitance
plus every coupling that it lists, each counted whole on both nets. Ratios are sign-off over
flow, over all 75819 signal nets of both files. No net was in one file only, and no net failed
to parse. Layer and length come from the final DEF (the layer holding most of the net's wire).

Before
------

Run xcorr-before compares the final SPEF files of release-2.0a with sign-off's.

=============  =====  =====  =====  ======  =====  =====  =====  =====
Corner         min    p5     p25    median  p75    p95    p99    max
=============  =====  =====  =====  ======  =====  =====  =====  =====
ss_100C_1v60   0.302  0.627  0.763  0.837   0.917  1.031  1.097  1.374
tt_025C_1v80   0.296  0.636  0.777  0.851   0.933  1.055  1.126  1.480
ff_n40C_1v95   0.303  0.648  0.789  0.860   0.938  1.058  1.132  1.483
=============  =====  =====  =====  ======  =====  =====  =====  =====

At ss, by layer and by length:

===========  =====  ======  =====  =====
Nets         count  median  p95    max
===========  =====  ======  =====  =====
met1         36762  0.801   0.959  1.217
met2         27852  0.840   0.989  1.374
met3         8825   0.990   1.078  1.305
met4         2380   1.026   1.137  1.355
<50 um       52179  0.795   0.918  1.096
50-200 um    14752  0.925   1.053  1.352
200-500 um   7219   0.997   1.109  1.374
500-1000 um  1510   0.997   1.087  1.217
>1000 um     159    0.996   1.042  1.149
===========  =====  ======  =====  =====

Short nets read heavier in the flow and long ones about the same, but a tail of long nets on
met2 to met4 reads up to 27% lighter. The symptom net is among the largest ratios::

   net46627  244.0   met2   0.03081  0.04234      1.374
   net34098  372.3   met4   0.04570  0.06192      1.355

Cause
-----

The two setups are the same. Both read the final DEF (sign-off's export of it is byte for byte
the flow's), both use ``rules.openrcx.sky130A.{max,nom,min}.calibre`` for ss, tt and ff, and
both run ``extract_parasitics`` with its default options. Sign-off adds only
``define_process_corner -ext_model_index 0`` (the rules hold one model) and per-cut resistances.

The difference is in the extractor. The layout tool reads a wire that runs alongside a wire of
another layer, directly above it or diagonally beside it, far lighter than OpenROAD does. On
net34098 (met4) sign-off couples 12.5 fF to net1525, whose wrong-way met3 runs 1.8 um to the
side for 185 um, where the flow has 3.5 fF. Net45320 (met2) has a met4 wire of net45758 beside
it, 0.35 um from edge to edge for 430 um, which couples 11.8 fF in sign-off and nothing in the
flow. With the diagonal tables of the max rules set to zero, OpenROAD reads net34098 at
0.0427 pF, close to the flow's 0.0457 pF.

We checked this on a small DEF of single wire pairs 100 um long (run xcorr-pairs), extracted
by both tools with the max rules. The table gives the upper wire's total.

===========  ================  =========  =============
Upper/lower  Centre offset     Flow (fF)  Sign-off (fF)
===========  ================  =========  =============
met4/met3    0                 16.63      20.64
met4/met3    1.6 um            11.50      14.38
met4/met2    0.3 um            9.70       12.84
met3/met2    1.0 um            11.67      14.25
met2/met1    0                 15.06      21.92
===========  ================  =========  =============

None of the layout tool's options brought these figures up to sign-off's. We tried
``-cc_model`` 1 to 40, ``-context_depth`` 1 to 10, ``-coupling_threshold 0``, ``-exact``,
``-pairs``, ``-lef_res``, ``-widenings_file``, ``set_extraction_version`` and ``set_effort``.
Smaller reaches and depths only lowered them. The fix therefore changes the extractor rather
than its options.

Fix
---

``EXTRACTION_SETUP`` in ``flow/setup.tcl`` selects the extraction. The default, ``release``,
keeps the layout tool's extract_parasitics, so releases 1.1, 1.2.1 and 2.0 build as before.
With ``correlated`` the stage writes its DEF and OpenROAD extracts it with the same rules and
the cut resistances of the kit's Magic technology file (mcon 9.3, via 4.5, via2 3.41, via3 3.41,
via4 0.38 ohm). ``write_extracted_spef rc def spef`` writes the SPEF of the current layout, and
is used by the final stage for every corner and by the slew ECO's extraction step.
``OPENROAD_EXE`` names the OpenROAD binary (default ``openroad``), which runs with four threads.
Release 2.1 sets ``EXTRACTION_SETUP=correlated`` and ``SHARE=1.0`` (grade/core100_lp.mk).

After
-----

Run xcorr-correlated sourced the changed ``flow/setup.tcl`` in a scratch session on a copy of
release-2.0a's ``final/amux.odb``, wrote the DEF and extracted each corner. Past the four header
lines its SPEF files are identical to sign-off's at all three corners, and so are the ratios.

=============  =====  =====  =====  ======  =====  =====  =====  =====
Corner         min    p5     p25    median  p75    p95    p99    max
=============  =====  =====  =====  ======  =====  =====  =====  =====
ss_100C_1v60   1.000  1.000  1.000  1.000   1.000  1.000  1.000  1.000
tt_025C_1v80   1.000  1.000  1.000  1.000   1.000  1.000  1.000  1.000
ff_n40C_1v95   1.000  1.000  1.000  1.000   1.000  1.000  1.000  1.000
=============  =====  =====  =====  ======  =====  =====  =====  =====

The same session under ``release`` (run xcorr-release) wrote SPEF files that are byte for byte
those of release-2.0a. The slew ECO's extraction step was run both ways on release-2.0a's
``slew_eco.odb``. Under ``release`` its DEF and SPEF are those of the release, and under
``correlated`` its SPEF is sign-off's ss SPEF. OpenROAD took about 42 s a corner, and the
layout tool 14 s for all three.

Slew ECO share
--------------

The nets near a limit are those driven by the 376 instances on any of the slew ECO's four lists
in release-2.0a (374 nets, two drivers have no net of their own in the SPEF). Their ss ratios:

==========  ======  =====  =====  =====
Setup       median  p95    p99    max
==========  ======  =====  =====  =====
release     0.917   1.039  1.131  1.355
correlated  1.000   1.000  1.000  1.000
==========  ======  =====  =====  =====

Under ``release``, 1/1.131 gives a share of 0.88 for the 99th percentile and 1/1.355 gives 0.74
for the worst net, which is what SHARE 0.75 covers. Under ``correlated`` the flow's SPEF is
sign-off's, so the extraction needs no margin and the share is 1.00. A grade that turns the
setting on can set SHARE to 1.0. Capacitance is taken as the measure of slew, since both
extractions now also agree on resistance.

Not checked
-----------

- ``flow/eco.tcl`` still calls extract_parasitics directly, and the routed repair of
  ``tools/layout_hooks.tcl`` extracts inside the layout tool. Both remain on the layout tool's
  extraction under either setting.
- Resistance was not compared before the fix. The slews that the slew ECO's timer and
  sign-off's timer read from the same SPEF were not compared either.
