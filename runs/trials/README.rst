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
