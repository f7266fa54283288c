C0 partition budgets
====================

The C0 partition's port budgets, one for each port group, are set between
what the placed C0 top needs at the partition pins and what the C0
partition needs inside, so that the two shares add up to the 909 ps period
(the plan's "Revision C0"). Figures are the flow's own at SS.

First budgets
-------------

The plan's first values were fan-out inputs 0.76 ns, request 0.50 ns and
outputs 0.52 ns; control inputs kept the request's 0.50 ns. The C0
partition laid out with them (run c0-part-0) placed at +28.1 ps, but on
global routes it read -10.7 ps, TNS -1,023 ps, with a hold TNS of
-1,556 ps, and the route stage stopped at its 1% gate. Every worst path was
a fan-out input into its input register::

    760.0 1027.5 ^ input external delay
     19.1 1049.1 ^ hold2897/Y (BUFx2_ASAP7_75t_L)
     19.6 1068.7 ^ hold2898/Y (BUFx2_ASAP7_75t_L)
     25.7 1094.4 ^ hold6831/Y (BUFx4_ASAP7_75t_L)
               1094.4 ^ event_thread_q[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     -10.7   slack (VIOLATED)

The budgets' -min stays at 0 (the specification's limits hold it there), so
at FF each input register needs some 34 ps of data delay: the budget's
reference register is clocked early and the capturing one late by the 5%
derates (121.4 against 140.3 ps on the tree), and 8 ps of uncertainty and
7 ps of hold time come on top. Three hold buffers fit under a 0.55 ns
budget, as in B0, and not under 0.76 ns.

Measured shares
---------------

The C0 top was placed on the placed C0 partition's views ("C0 trial
placement", ideal clocks, so that an arrival at a partition pin counts from
the top's registers, which the tree aligns with the partition's own). The
partition's figures are from its clock-tree stage with the first budgets
(run c0-part-0).

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - top: latest arrival, or latest departure it allows
     - partition: its need
     - budget
   * - fan-out
     - ``slot_*``, ``event_*``, ``cycle_count*``
     - arrives at 608.3 ps (``event_code[45]`` of ``u_part3``)
     - 0.0 ps of slack left at 760 ps, after its hold buffers
     - 0.68 ns
   * - control
     - ``rst_n``, ``thread_*``
     - arrives at 676.1 ps (``rst_n``)
     - +219.6 ps of slack at 500 ps
     - 0.70 ns
   * - request
     - ``req_*``, ``scan_in*``
     - arrives at 395.6 ps
     - +87.0 ps of slack at 500 ps
     - 0.50 ns
   * - response
     - ``rsp_data*``, ``rsp_valid``, ``irq``, ``scan_out*``
     - ``rsp_data`` by 347.9 ps, ``rsp_valid`` by 334.0 ps
     - ``rsp_data`` leaves 304.1 ps after the mean clock arrival, ``rsp_valid`` 162.1 ps
     - 0.58 ns
   * - ``init_busy``
     - ``init_busy``
     - by 292.7 ps
     - leaves 256.8 ps after the mean clock arrival
     - 0.63 ns

Each budget lies between the two shares. The fan-out's 0.68 ns leaves the
top 72 ps over its placed arrival for the tree and the routes, and the
partition 229 ps from the pin to its register, room for the hold buffers.
The response budgets leave the partition 329 ps (``init_busy`` 279 ps)
from its clock to the pin, and the top 580 ps (630 ps) to its registers.

After
-----

With these budgets (constraints/pmu_part_c0.func.sdc and .shift.sdc,
signoff/pmu_part_c0.toml), the C0 partition (run c0-part-1) placed at
+64.9 ps and routed at +28.2 ps after extraction, and the top placed on its
routed views met every group (runs/c0-top.rst). Whether the two levels'
budgets agree is checked by flat timing of the C0 top with its eight
partitions, since sign-off judges each level alone.
