=======================================================
Check of the leaf clock layers, on a good and a bad run
=======================================================

The leaf clock pass of global routing (``flow/global_route_repair.tcl``)
routes the 277 leaf clock nets again with the signal layers narrowed to M4 to
M7. It depends on the incremental router taking those nets up, and it prints
nothing when the router leaves them where they were: in a probe without the
temporary pins it rerouted no net (``leaf_clock_layers.rst``). The
``signoff`` clock slew check would then fail, but only hours later and without
naming the cause.

``checks/clock_leaf_layers.tcl`` (``make check-clock-leaf-layers``, one of
``make check-own`` and so of ``make signoff``) reads the routed wire of every
leaf clock net from the final database, by layer with the vias left out, and
fails when M1 to M3 carry more than half of it, when a leaf net has no routed
wire, or when there is no routed database.

It was run through ``make`` as ``make check-own`` runs it, with ``WORK`` set
to each build folder, on two final databases:

* the build of ``558b5c7``, with the pass, which ``signoff run --record``
  signed off::

    clock_leaf_layers      21.1% of leaf clock wire on M1 to M3 against 50 (277 leaf nets, 12318 um; um by layer: M2 737, M3 1862, M4 5052, M5 3556, M6 918, M7 193; 6_final.odb)  PASS

* the release build of ``c4099ed``, before the pass existed, whose clock slew
  at TT ``signoff`` read as 79.6 ps against 60::

    clock_leaf_layers      80.6% of leaf clock wire on M1 to M3 against 50 (277 leaf nets, 12823 um; um by layer: M2 4552, M3 5778, M4 1529, M5 325, M6 599, M7 40; 6_final.odb)  FAIL

  ``make`` exited with status 2.

Run directly on the tree step's database of ``558b5c7`` (no routed wire) and
on a path that does not exist, it failed with ``could not run: 277 of 277 leaf
clock nets have no routed wire in 4_cts.odb`` and ``could not run: no routed
database``, status 1 both times. The figures by layer are the same as those of
the probe in ``leaf_clock_layers.rst``.

The limit of half is set between the two runs. It says that the pass took
the leaves up, not that the clock slew is met; the slew itself is judged by
``signoff`` clocks.
