Port paths of the release layouts, traced
=========================================

``make flat-budgets`` on the release layouts (``lane_group_route_6`` with
``rio_switch_route_18``, built again from commit 5cb2af3 with
``THREADS=8``, every figure equal to the release run's) misses the late
budgets of the lane, outer bridge and scan pins and of ``u_lg3``'s
``xbar_tx`` outputs. We traced the worst pin of each missing group cell by
cell in the flat sessions (``make port-trace``, ``scripts/port_trace.tcl``),
timed the same pins at the top with the partition's views and in the
partition alone, and counted the top's hold buffers in front of every
partition input in the routed top's DEF.

Top port paths
--------------

At SS, from the core's port to the input of the partition's first cell, or
from the partition's output buffer to the core's port:

.. list-table::
   :header-rows: 1

   * - partition pin (core port)
     - top cells and their delay at SS
     - top's share (ps)
     - budget miss (ps)
   * - ``u_lg5/lane_rx_sop[0]`` (``lane_rx_sop[20]``)
     - hold buffer ``BUFx4`` 33.1, port buffer ``BUFx2`` 24.8, hold buffer
       ``HB1xp67`` 99.1 driving 7.7 fF at a slew of 178 ps
     - 165.6
     - 125.6
   * - ``u_lg1/bridge_outer_in[69]`` (``bridge_serdes_rx[69]``)
     - hold buffers ``HB2xp67`` 41.0 and ``HB1xp67`` 31.9, port buffer
       ``BUFx2`` 64.9 driving 12.1 fF, wire 7.9
     - 152.1
     - 152.1
   * - ``u_lg3/lane_tx_error[3]`` (``lane_tx_error[15]``)
     - wire from the partition's ``BUFx3``, which drives 21.3 fF at a slew
       of 123 ps, and port buffer ``BUFx2`` 93.3
     - 131.2
     - 91.2
   * - ``u_lg1/bridge_outer_out[116]`` (``bridge_serdes_tx[116]``)
     - wire from the partition's ``BUFx3`` at 31.3 fF and 143 ps, port
       buffer ``BUFx2`` 93.0
     - 102.7
     - 102.7
   * - ``u_lg3/scan_in[1]`` (``scan_in[33]``)
     - four buffers on about 50 fF of wire from the core's scan port, 47 to
       93 ps each, no hold buffer
     - 261.1
     - 91.1
   * - ``u_lg3/scan_out[5]`` (``scan_out[37]``)
     - port buffer ``BUFx4`` 83.9 driving 38.4 fF, wire 72.2
     - 191.0 beyond the core's 330 ps
     - 21.0
   * - ``u_lg3/xbar_tx_data[106]``
     - ``BUFx2`` repeaters 83.2, 68.0 and 81.4, ``BUFx3`` 107.9 at a fanout
       of 4 and the input select ``AO332x1`` 91.7 into the station
     - 527.3 to the station register
     - 27.2

The lane and bridge input ports lie 4.5 um from their partition pins, so
the port buffer and its wire are all that the derivation planned for. The
rest of the lane and bridge input shares is hold buffers. The outputs carry
no hold buffer: the top's port buffer there is slowed by the slew that the
partition's own output buffer delivers over its wire to the pin. The scan
ports stand far from the partitions whose chains they join, so the plan of
scan ports at the spine does not hold.

Hold buffers at the top
-----------------------

The routed top has 448 hold buffers in front of 409 of the 1,184 partition
inputs fed from core ports, and none in front of a spine pin:

.. list-table::
   :header-rows: 1

   * - pins
     - inputs
     - with a hold buffer
     - hold buffers
   * - ``bridge_outer_in``
     - 272
     - 154
     - 179
   * - ``lane_rx_data``
     - 768
     - 178
     - 178
   * - ``lane_rx_eop``, ``lane_rx_sop``, ``lane_rx_valid``, ``lane_tx_ready``
     - 96
     - 67
     - 79
   * - ``scan_in``
     - 48
     - 10
     - 12
   * - ``xbar_*``, ``bridge_spine_in``, ``cfg_*``, ``rst_n``
     - 1,220
     - 0
     - 0

What asked for them is the partition's input hold arc at the top. At FF,
``u_lg5/lane_rx_sop[0]``:

.. list-table::
   :header-rows: 1

   * - figure at FF
     - partition alone
     - top with the views
   * - reference register, early
     - 174.7 ps
     - 333.1 ps
   * - capture at the pin's register (partition) or ``clk`` pin (top), late
     - 202.3 ps
     - 197.6 ps
   * - hold requirement at the pin, from the reference
     - -14.3 ps
     - +11.8 ps
   * - hold slack, early budget 0 ps
     - +23.2 ps (driving cell 9.0 ps)
     - +53.6 ps with two hold buffers of 50.9 ps

The top asks 26.1 ps more than the partition's own timing at the same pin.
Both count the input from the register nearest each level's mean, so the
difference is where the partition's registers sit against the top's
reference:

- The partition's ``clk`` pin arrives 24.2 ps later late than early at FF
  (173.1 against 197.3 ps for ``u_lg5``, 23.4 to 24.4 ps over the six), and
  40.8 to 41.4 ps at SS. A hold check at the top takes the late edge there,
  and a launch from an input delay shares no clock path with it, so none of
  that comes back as reconvergence credit. Alone, the partition's clock
  starts at an ideal edge.
- The partitions' registers sit 1.4 to 5.2 ps after the top's at FF by
  their early mean (335.4 ps for the top, 336.8 to 340.6 ps for the six),
  and each level's reference register lies a few ps off its own mean
  (+4.8 ps for ``u_lg5``, -2.3 ps for the top).
- The top repairs hold to 15 ps, the partition to 8 ps.

With its port buffer alone (about 12 ps at FF, in place of the 9 ps of
the partition's driving cell) the top would have had about 9 ps at this pin
against its margin of 15 ps, so it added buffers. The flow's weak hold
cells then drove the pin's wire themselves, which made them slow at SS
(99.1 ps for ``HB1xp67`` here) and slowed the partition's own input buffer
behind them (81.2 ps at a 178 ps slew). The 131 hold buffers of the top's
clock tree step and the 545 of its global route step include these.

``u_lg1/bridge_outer_in[69]`` gave +28.3 ps alone and +38.5 ps at the top
with 32.8 ps of hold buffers at FF, the same picture.

Fixes
-----

- Every input fed from a core port gets a negative early budget, derived in
  *Port budgets of the lane group* from the clk pin's spread, the
  registers' offsets and both levels' hold margins, so that the partition
  repairs that hold inside.
- The top's ECO removes hold buffers on those inputs whatever the path's
  setup, wherever the path keeps 15 ps of hold, and sizes their port
  buffers among the fast LVT buffers.
- The late budgets are set again from the top's port buffer and wire, in
  both modes, with the core's own delays as the base, and the crossbar
  outputs from the measured hop.

``lane_group_route_8`` to ``lane_group_route_11`` record the builds that
followed.

Files
-----

``build/flat/trace_func_slow.log`` and ``trace_func_fast.log`` of ``make
port-trace TRACE_PINS=...`` with the pins above; the top and partition
sessions that time a pin against the views or alone were run by hand and
are not part of the flow. Only these pins were traced. Every other pin of
the missing groups was read from the budget tables alone.
