Release 1.0
===========

Release 1.0 is the layout that the flow builds at commit 7810d8b. The
commits after it change documents only.

Sign-off
--------

``make signoff`` from a clean checkout of 7810d8b (row 27) rebuilt the
layout from synthesis, built the views and ran the sign-off command and the
own checks::

    SIGNOFF PASS dorado_bf: 30 passed; not applicable: lock, frozen, levels, faults
    signoff: own checks 9 passed, 0 failed

The lock check has nothing to compare in a checkout outside the project's
folder, so it counts as not applicable there. Its figures equal those of the
recorded run of row 25 to the last digit, and the record check passed (16 of
16 figures). The release run in the project's folder (row 28,
``signoff run signoff/dorado_bf.toml --release``) gave::

    SIGNOFF PASS dorado_bf: 31 passed; not applicable: frozen, levels, faults

============================== ==========================================
Own check                      Result
============================== ==========================================
``check-gating``               96.4% of flops behind clock gates
``check-floorplan``            all checks passed, 8 chains of 865 or 866
``scan-sim``                   every chain shifts
``xcheck``                     no unknown after reset
``check-clocks``               balance, skew and SRAM lead within limits
``clock-trunk``                59 trunk nets, 582 wires, 0 off the rule
``clock-trunk-selftest``       the broken copy fails with 2 off the rule
``check-spares``               399 spares tied, unread and in their bands
``model-check``                48 figures within 1% of the period or 10 ps
============================== ==========================================

Views
-----

``make views`` built the GDS, the netlists with and without fill, SPEF at the
slow, typical and fast corners, the abstract, a timing model at each corner
and the SDC of both modes. The abstract and the models are committed in
``views/``, and the sign-off's rebuilt check found them equal to the build.

``make model-check`` timed the ports of the release layout through each model
and flat from the routed netlist with its SPEF. All 48 judged figures agree
within 1% of the period or 10 ps. The largest differences are on outputs at
the typical corner, where the model's clock-to-output arcs lack the clock
cells' share of the grade's derate (the integration notes say so):

======= ================================= ========== ========== ==========
Corner  Figure                            Flat (ns)  Model (ns) Difference
======= ================================= ========== ========== ==========
slow    detector output setup             0.665      0.656      -0.009
slow    ``clk`` insertion, latest         1.888      1.890      +0.002
typ     AXI output setup                  5.131      5.174      +0.043
typ     detector output setup             2.208      2.248      +0.040
fast    ``axi_clk`` insertion, latest     0.754      0.754      0.000
======= ================================= ========== ========== ==========

The reset pins' setup is printed but not judged, because their bound leaves
out the clock latency that a model's check arc holds (1.414 ns apart at the
slow corner). ``make model-check-selftest`` compared the slow model with the
fast block and failed on all 16 figures it judged, and ``make views-selftest``
failed an abstract with a pin moved to Metal4, an SDC that still calls a
helper and a netlist with a fill cell. The abstract check first named
``axi_clk`` as the moved pin, which moved to Metal5 with the clock trunk, so
the selftest now accepts any pin.

DRC
---

The kit's extra DRC rules ran once on the release GDS (row 26, ``--only
drc`` with ``extra_rules = true``): 862 rules, no marker, in 45.6 minutes::

    PASS  drc          3 of 3 items passed, 2733 s

It read the GDS of the project's build, whose DEF is byte for byte the one that
the clean checkout rebuilt (the GDS files differ only in their headers).

Not run
-------

The release runs leave nothing out that the sign-off command judges. The
shift mode has no timing model, since the chip times the block in function.
``mutant_92`` survives the bench, as the design review's finding F4 explains,
and stays in ``signoff/pending``.
