lane_group with the setup ECO under the dont-use list
=====================================================

``lane_group_route_19`` with ``set_dont_use`` in the ECO, and its hold
repair at no margin, since it has only to mend what its sizing breaks
(``ECO_HOLD_MARGIN`` 0). Built with ``THREADS=8`` from an uncommitted tree; sign-off's ``slack`` and
``corners`` groups were run.

::

  [INFO RSZ-0051] Resized 52 instances: 27 up, 0 up match, 0 down, 25 VT
  [INFO RSZ-0032] Inserted 20 hold buffers.
  After the ECO:
  worst slack max 25.6
  worst slack min 3.0

No HB cell is left. Sign-off read +20.3 ps of setup and +9.4 ps of hold;
the route table's path is no longer the worst. The worst are the bridge
and scan inputs, whose hold the partition repairs inside against their
early budgets, behind chains of hold buffers::

  Startpoint: bridge_outer_in[14] (input port clocked by clk)
  Endpoint: u_bridge_south.data_out[14]$_DFF_P_
     1    1.6983    0.0164    0.0335    0.8811 v input50/Y (BUFx2_ASAP7_75t_R)
     1    0.5738    0.0150    0.0416    0.9227 v hold11856/Y (BUFx4_ASAP7_75t_R)
     ... six more hold buffers ...
     1    0.8784    0.0157    0.0414    1.1499 v hold11863/Y (BUFx4_ASAP7_75t_R)
                                        0.0203   slack (MET)

The data arrives 307 ps after the port's budget, against 288 ps for the
worst bridge input of ``lane_group_route_14``, with the capture clock 43 ps
before the mean against 45 ps there.
