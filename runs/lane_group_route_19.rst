lane_group with a setup ECO after routing, without the dont-use list
====================================================================

``lane_group_route_15`` with an ECO at the end of detailed routing
(``flow/lane_group/detail_route.tcl``, first version): the routed
partition is extracted with the flow's rules, cells on paths under 35 ps
of setup are resized or swapped (``repair_timing -setup -sequence
sizeup,swap,vt_swap``), hold is repaired to 10 ps, and the changed nets
are routed again. Built with ``THREADS=8`` from an uncommitted tree (the settings named here;
the final form is commit 1c23d64); sign-off's ``slack`` and
``corners`` groups were run.

::

  Before the ECO:
  worst slack max 7.3
  worst slack min 2.5
  [INFO RSZ-0051] Resized 55 instances: 26 up, 0 up match, 0 down, 29 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0032] Inserted 103 hold buffers.
  After the ECO:
  worst slack max 23.8
  worst slack min 10.0

Sign-off read +16.2 ps of setup and +9.3 ps of hold, with 2,501 of 2,501
feedthrough nets on M5. The routing stage does not set the flow's dont-use
list, so the hold repair used the HB delay cells that the list bars
everywhere else: the netlist held 826 of them, 754 of them former hold
buffers. The worst setup path, from ``scan_in[1]``, ran through one::

  Startpoint: scan_in[1] (input port clocked by clk)
  Endpoint: u_descriptors.entry_words[99]$_DFFE_PP_
     1    0.6094    0.0215    0.0521    1.1501 v hold13332/Y (HB2xp67_ASAP7_75t_R)
                                        0.0162   slack (MET)

The next run sets the dont-use list in the ECO.
