Output budgets derived again at 580 ps, stopped
===============================================

The partition's port budgets were derived again on the first gated layouts
(``lane_group_route_30`` with ``rio_switch_route_29``), as *Port budgets of
the lane group* derives them: the measured hop behind each crossbar output
plus 20 ps. The hops came out longer than on release 1.1's layouts, and the
``xbar_tx`` and ``xbar_rx_ready`` output budgets both came to 580 ps, from
555 and 540 ps. The partition then leaves its output paths 25 and 40 ps
less. Two builds of the partition ran with those budgets, ``THREADS=8``,
from an uncommitted tree (commit 9766197 with the SDC's two budgets
changed), and neither converged.

Result
------

Detailed routing did not converge: about 2,000 shorts at its first iterations, falling only
to about 1,270, on M5 over the bridge band between x = 20 and 40 um and
y = 40 and 140 um, the same region where ``lane_group_route_27`` did not
converge. Both builds were stopped there, with no routed layout and no
sign-off figure, and their build folders were not kept.

Decision
--------

The output budgets stay at 555 and 540 ps, and the top is held to them
instead: before the last repair of the top's ECO, each crossbar output pin
gets a maximum delay that leaves the hop behind it only what its budget
gives the top (commit c0ca4cf, ``rio_switch_route_30`` in
``lane_group_route_30``).
