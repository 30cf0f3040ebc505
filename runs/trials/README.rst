======
Trials
======

Changes and measurement scripts of the closure trials r25 to r33
(``runs/r25_r33_closure_trials.rst``) and r36
(``runs/r36_region_register_file.rst``). None of them is part of the flow.

- ``r*.patch``: the change of one trial against the flow of 55557cf (r36:
  against 5d895f8); apply
  with ``git apply`` in a clone, copy the stage databases and stamps the
  trial starts from, and run the make target the record names. The region
  patch reads its density from ``CLUSTER_DENSITY``.
- ``r29_eco_round.tcl``: one round of ``flow/route_eco.tcl`` in a session of
  its own, on a routed database saved as ``8_route_before_eco``. r33 ran it
  with and without ``est::set_parasitics_src placement`` added after
  ``global_route -start_incremental`` in ``flow/route_eco.tcl``.
- ``r32_recover_area.tcl``: power recovery on a placed database, with the
  area and slack before and after.
- ``wire_caps.tcl``, ``path_estimates.tcl``, ``endpoint_parasitics.tcl``,
  ``operand_geometry.tcl``, ``unit_copy_slack.tcl``: the measurements of the
  record's section 2; each file's header gives its inputs.

The scripts run from the repository root with ``FLOW_BUILD`` and
``THREADS`` set, as the flow's own scripts do.

The trials r38 to r42 (``runs/r37_r42_setup_closure.rst``) left these:

- ``r39_select_copies.patch``: the per-lane E3 select copies and the source
  index copies for the forwarding compares, against the RTL of b67bea6
  (commit 42d859e on its own branch, run as r42).
- ``r39_split_copies.patch``: the clone of each operand bit's final
  forwarding gate before global placement, against ``flow/place.tcl`` of
  b67bea6; ``flow/split_copies.tcl`` must also be added to the reads of
  the placement stage in the Makefile.
- ``r40_group_links.tcl``, ``r40_inverted_leg.tcl``: the operand groups'
  worst paths to and from the other registers, and the inverted against the
  true E1 leg of the worst loop paths, on a placed or tree database with
  placement parasitics.
- ``r41_setup_classes.tcl``: failing setup endpoints split into loop,
  aligner, bundle and other classes, with the scan controls held at 0 as
  sign-off holds them, on placement parasitics or a SPEF.
- ``r41_flop_size.tcl``: the what-if of sdfrbpq_2 for the ALU-copy flops on
  a routed database with its slow SPEF.

The trials r43 to r45 (``runs/r43_r46_setup_closure.rst``,
``runs/r45_loop_arrangement.rst``) left these:

- ``r41_scan_controls.tcl``: stage setup figures with the scan controls
  free and held, and the endpoints that fail only with them free.
- ``r41_net_cause.tcl``: routed length, Steiner length, layer share and
  capacitance per micron of the nets on the failing paths, and the
  correlation of estimated with extracted endpoint slack.
- ``r41_layer_fit.tcl``: extracted wire capacitance per routing layer,
  fitted over every signal net of a routed block.
- ``r41_cap_scan.tcl``: the ECO's capacitance scan and driver sizing on a
  routed database, without routing.
- ``r41_loop_distances.tcl``: per-slot distances of the forwarding loop and
  the wire and buffer delay of its worst path by stage.
- ``r44_read_select.patch``: the read select decoded ahead of the IN
  register, RTL, specification and design review, against 0578717 (branch
  ``read-select``).
- ``r45_loop_arrangement.patch``: the loop region split into a mux column
  and four ALU boxes, against ``flow/cluster.tcl`` of 0578717.

The area work of r48 to r50 (``runs/r48_r50_area.rst``) left these:

- ``r47_area_breakdown.tcl``: cell area by the step that made each cell,
  and the repair buffer trees by the number of sinks they serve, on any
  database.
- ``r49_keep_resize.patch``: global placement with
  ``-keep_resize_below_overflow 0``, against ``flow/place.tcl`` of
  863624d (run as r49, placement only).
- ``r47_unchecked_downsizing.tcl``: data cells over a slack margin, or
  the leaf clock buffers outside the operand groups, sized down at once
  on a routed database, with its timing before and after. It sources
  ``flow/area_recovery.tcl`` for the clock network and the operand
  groups' trees.
- ``r47_area_whatif.tcl``: the two steps of ``flow/area_recovery.tcl``
  on a routed database, without routing.
- ``readback_margins.py``: the largest model-over-block differences of a
  read-back, per corner over both modes.
- ``r50_next_stage_check.patch``: the second version of the ECO's data
  step, which also reads the slack at the outputs of the cells that a
  changed cell drives, against ``flow/area_recovery.tcl`` of ff064b1.
- ``r47_apply_area_list.tcl``: a list of area changes that
  ``r47_area_whatif.tcl`` wrote, applied at once in a new session.

- ``r51_area_recovery.patch``: both area steps in the ECO's first round,
  before incremental routing, with the second version's check, written
  again because the branch ``area-eco`` (ff064b1, 956cb06) is not in this
  repository; against the flow of 2a8873c (``runs/r48_r50_area.rst``,
  section 5).

``r47_unchecked_downsizing.tcl``, ``r47_area_whatif.tcl`` and
``r50_next_stage_check.patch`` name ``flow/area_recovery.tcl`` of
ff064b1, which is lost; ``r51_area_recovery.patch`` carries the file as
written again, whose procedures differ in name and arguments, so those
scripts do not run against it unchanged.

The trials r52 to r54 (``runs/r52_r54_area.rst``) left these:

- ``r52_unbuffer_whatif.tcl``: the repair buffers of a routed database
  with the setup slack through them and at their driver, the merged
  fanout and load, and the hold slack, counted by slack threshold; with
  ``APPLY`` it removes those over the threshold without routing.
- ``r53_buffer_step.patch``: a second pass of the ECO's data step and
  the buffer step, which takes out repair buffers with wide slack inside
  incremental routing, against the flow of c800762.

Run r58 (``runs/r58_r59_reset_mend.rst``) left these, which run on its
build of 3bf6576 and on a build of cc35905:

- ``r58_operand_spread.tcl``: the extents of each operand register group
  and E1 register of a placed database (``DB`` set to it).
- ``r58_reset_gate_path.tcl``: the delay from ``rst_core_n`` to each
  ``A_MEN`` on the global-routed database.

Run r59 (``runs/r58_r59_reset_mend.rst``) left this one, which runs on a
copy of r59's repository folder (ca0ee5f) and build:

- ``r59_final_fix.tcl``: r59's down-sized clock leaf set back to
  ``buf_16`` and setup sized on a fresh extraction, then incremental
  routing; it writes ``8_skew`` again for ``make signoff`` to carry on.

The trials for r59's misses on its routed block
(``runs/r59_r60_closure.rst``) left this one, which runs at the commit
that adds the ECO's drive step and the skew stage's leaf step (62221fa),
on a build folder holding r59's ``8_route.odb`` as ``8_route_before_eco.odb``:

- ``r59_drive_step.tcl``: two rounds of the routed-block ECO with its
  drive step and without the area steps; ``make`` does not run it.
