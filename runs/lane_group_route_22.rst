lane_group with a lower floor for spare hold buffers
====================================================

``lane_group_route_21`` with ``ECO_SPARE_HOLD_FLOOR`` at 4 ps, since the
flow's extraction had read hold 6.8 ps under sign-off on the worst hold
path. Built with ``THREADS=8`` from an uncommitted tree; sign-off's ``slack`` and ``corners`` groups
were run.

::

  Spare hold buffers removed: 11
  Spare hold buffers removed: 4
  Spare hold buffers removed: 4
  After the ECO:
  worst slack max 35.6
  worst slack min 3.6

Sign-off read +24.8 ps of setup and +9.7 ps of hold. The ECO read its
worst setup at +35.6 ps while sign-off put a scan input path at +24.8 ps::

  Startpoint: scan_in[5] (input port clocked by clk)
  Endpoint: u_egress.rx_data[28]$_DFF_P_
     1   14.1836    0.1167    0.0756    0.9320 ^ rebuffer5348/Y (BUFx2_ASAP7_75t_R)
     1    0.7119    0.0163    0.0676    0.9996 ^ scan_in_buffer5/Y (BUFx2_ASAP7_75t_R)
                                        0.0248   slack (MET)

The ECO had read the SDC before extracting the layout, and the port budgets
count from the mean clock arrival at the time the SDC is read, so its input
delays were off. The next run reads the SDC again after each extraction
and goes back to the floor of 10 ps.
