lane_group of the fourth R13 attempt with the ready budget re-derived
=====================================================================

``lane_group_route_23``'s top missed the ``xbar_rx_ready`` budget of
``u_lg2`` by 24.9 ps: the top's hop from that pin took 564.9 ps at SS
(911.17 less the required time of 346.3 ps), against 517.5 ps on the top of
release 1.1. *Port budgets of the lane group* derives the crossbar outputs'
budgets from the measured hop plus 20 ps, which gives 585 ps. This run is
commit 1c23d64's flow with the ``xbar_rx_*`` output budget at 585 ps in the
partition's SDC and its sign-off configuration, from an uncommitted tree,
with ``THREADS=8``. The aim was a partition that this budget leaves as it
was, so that the top would not move.

It did not stay: the partition's final DEF differs from that of
``lane_group_route_23``, and the ECO after routing reached only +5.8 ps of
setup on its own extraction, against +35.1 ps there::

  Before the ECO:
  worst slack max 1.5
  worst slack min 5.3
  Spare hold buffers removed: 25
  Spare hold buffers removed: 0
  [INFO RSZ-0051] Resized 10 instances: 4 up, 0 up match, 0 down, 6 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0032] Inserted 52 hold buffers.
  After the ECO:
  worst slack max 5.8
  worst slack min 10.1

The worst path was not looked into, the top was not built on it, and
sign-off was not run. The change was dropped: a budget re-derived from one
top layout moves the partition, and with it the next top, so it does not
converge by itself. The cause at the top is a chain of three repeaters in
series on a net of about 140 loads, which the top's repair builds without
seeing the budget (``lane_group_route_23``).
