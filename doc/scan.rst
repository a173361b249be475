Scan shift check
================

Every flop of both levels is a scan flop of the SDFH family, which has only
a QN output, so each flop on a chain inverts the data that passes it. The
partition has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. The top
has 56, where chains 0 to 7 are its own and chains ``8+8g`` to ``15+8g`` run
through ``u_lg<g>``. The layout flow stitches the chains by location after
global placement and again by clock leaf after the clock tree, and repair may
put buffers or inverter pairs on any link.

What the check does
-------------------

``scripts/scan_shift`` reads the netlist of a level, and for the top also the
partition's netlist, which stands in for every ``lane_group`` instance.

- It traces each chain from ``scan_in[k]`` through buffers, inverters and
  assigns to the scan input of the next flop, into a partition and out of it,
  until it reaches ``scan_out[k]``. The chain's length is its flop count, and
  its polarity comes from the flops and inverters it passes. A link that
  reaches no scan input, or more than one, a loop, another chain's flop, the
  wrong ``scan_out`` or a chain without flops fails. So do scan flops that no
  chain reaches.
- It writes a testbench that holds ``scan_en`` high and runs the clock at
  200 MHz, as the ``shift`` mode of the SDC does. That mode holds nothing
  else, so ``rst_n`` and every functional input are left unknown, and a chain
  that depends on them fails.
- Every chain shifts its own pseudo-random sequence at once, 64 bits longer
  than twice the longest chain. Inputs change on the falling edge, and
  outputs are sampled there too.
- Each ``scan_out[k]`` must give back the sequence of ``scan_in[k]`` delayed
  by exactly the chain's length, inverted when the polarity says so. A wrong
  or unknown bit fails the chain.

The netlist is simulated in four states with the PDK's cell models from the
flow's platform folder, without specify blocks, and with the SRAM models in
``tb/models``. The PDK models only the RVT cells, so each LVT cell is run as a
wrapper around its RVT twin, written into the work folder. The simulator's
command is kept in ``tools/tools.mk``.

The check prints one line a chain and ends with ``SCAN PASS`` or
``SCAN FAIL``. It exits non-zero on a failed chain, on a missing netlist or
model, and on a simulation that fails, times out after 30 minutes or leaves
out a chain's result.

Running it
----------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make lane_group-scan``
     - checks the partition's latest netlist, ``final.v`` once it is there,
       else ``4_cts.v``
   * - ``make rio_switch-scan``
     - checks the top's latest netlist with the partition's
   * - ``make scan-bad-case``
     - runs the check on broken copies of the partition's netlist
   * - ``lane_group_SCAN_NETLIST=FILE``, ``rio_switch_SCAN_NETLIST=FILE``
     - check another netlist of the level, such as ``3_place.v``

Neither level target builds its netlist, and work files go to
``build/scan/``.

Results
-------

We ran the check on both levels as built by the flow at commit ``9a2285c``.
Every chain passed at each stage. The top was checked with the partition's
``final.v`` in every ``lane_group`` instance.

.. list-table::
   :header-rows: 1

   * - netlist
     - chains and flops
     - inverters on a chain's links
     - result
   * - ``lane_group/3_place.v``
     - 7 of 1186, 1 of 1183 (9485 flops)
     - 0
     - SCAN PASS
   * - ``lane_group/4_cts.v``
     - 7 of 1186, 1 of 1183 (9485 flops)
     - 8 to 32
     - SCAN PASS
   * - ``lane_group/final.v``
     - 7 of 1186, 1 of 1183 (9485 flops)
     - 4 to 32
     - SCAN PASS
   * - ``rio_switch/3_place.v``
     - own chains 7 of 828, 1 of 825 (6621 flops), and 48 partition chains
     - 0 on the own chains
     - SCAN PASS
   * - ``rio_switch/4_cts.v``
     - own chains 7 of 828, 1 of 825 (6621 flops), and 48 partition chains
     - 0 on the own chains
     - SCAN PASS
   * - ``rio_switch/final.v``
     - own chains 7 of 828, 1 of 825 (6621 flops), and 48 partition chains
     - 0 on the own chains
     - SCAN PASS

Every flop of each level is on a chain, and the links of each chain carry an
even number of inverters in all. Chains of even length return their input
true, and the last chain of each level, of odd length, returns it inverted.
Each chain compared 2436 bits. A run takes about 5 seconds for the partition
and 15 for the top with its six partitions.

Broken chains
-------------

``make scan-bad-case`` breaks one chain of a copy of the partition's netlist
for each case in ``tests/cases/scan_*.txt``, and succeeds only when the check
fails on that chain and on no other.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - what the check reports
   * - ``scan_link_cut``
     - scan input of the 600th flop of chain 3 tied to 0
     - chain 3 does not trace, and 1186 flops are on no traced chain
   * - ``scan_enable_low``
     - scan enable of the 400th flop of chain 5 tied to 0
     - chain 5 traces but gives 2436 unknown bits of 2436

The second case shows that the simulation, and not only the trace, catches a
chain fault.
