Ballito-HJU bank budgets
========================

The bank partition ``hju_bank`` is hardened once and placed eight times in ``hju_top``.
Every core port of the bank meets a register on the other side of the boundary, one cycle of flight away, so each port's timing is shared between the two levels by a budget.
The bank is signed off alone against these budgets, and the top against the bank's timing model.
This page gives the budgets and holds them against flat timing of both levels with extracted parasitics.
You need it when you time the unit flat, or when either level is built again.

Budgets
-------

The farthest bank lies about 450 um of spine from the crossbar that drives it.
That flight with the launching register's clock-to-output takes about 700 ps of the 1,000 ps cycle (*Ballito-HJU specification*, Flight time).
So 700 ps is given to the side outside the bank, and the bank keeps 300 ps, from which its own register takes the setup time and the 30 ps of setup uncertainty.
The minimum delays take no credit for the flight: the bank must meet hold with a signal that arrives 0 ps after its clock edge, and must hold its outputs 0 ps after its clock edge.
In the shift mode the core ports get 40% of the 10 ns shift period outside the bank.
The ring ports keep the unit's own ring delay of 4.5 ns in both modes.
Every delay is taken from the mean clock arrival at the bank's registers, so the bank's own clock insertion is charged to neither side.

.. list-table::
   :header-rows: 1

   * - Group
     - Bank ports
     - Clock
     - Outside the bank, func
     - Inside the bank, func
     - Outside the bank, shift
   * - ``req``
     - ``req_valid``, ``req_data`` (in)
     - ``clk``
     - 700 ps, minimum 0 ps
     - 300 ps
     - 4,000 ps
   * - ``req_credit``
     - ``req_credit`` (out)
     - ``clk``
     - 700 ps, minimum 0 ps
     - 300 ps
     - 4,000 ps
   * - ``res``
     - ``res_valid``, ``res_data`` (out)
     - ``clk``
     - 700 ps, minimum 0 ps
     - 300 ps
     - 4,000 ps
   * - ``res_credit``
     - ``res_credit`` (in)
     - ``clk``
     - 700 ps, minimum 0 ps
     - 300 ps
     - 4,000 ps
   * - ``ring``
     - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 4,500 ps, minimum 0 ps
     - 5,500 ps
     - 4,500 ps
   * - ``resets``
     - ``rst_n``
     - ``clk``
     - 700 ps, minimum 0 ps
     - 300 ps
     - 4,000 ps
   * -
     - ``ring_rst_n``
     - ``ring_clk``
     - 4,500 ps, minimum 0 ps
     - 5,500 ps
     - 4,000 ps
   * - ``scan``
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 700 ps, minimum 0 ps
     - 300 ps
     - 4,000 ps
   * -
     - ``ring_scan_in``, ``ring_scan_out``
     - ``ring_clk``
     - 4,500 ps, minimum 0 ps
     - 5,500 ps
     - 4,000 ps
   * -
     - ``scan_en``, ``test_mode``
     - none
     - held constant in each mode, not timed
     -
     -

The inside budget in the shift mode is the rest of the 10 ns period, 6,000 ps for the core ports and 5,500 ps for ``ring_in`` and ``ring_out``.
The constraints of the bank carry these budgets for each mode, and its sign-off configuration states the same port delays.

Flat reconciliation
-------------------

The tables below set the bank's own slack against its budgets beside the worst flat slack over the eight instances.
Both come from run release-2 (``make signoff`` on commit 1f9766a).

* The bank alone is the bank's sign-off of release-2: the worst slack of the paths through each group's ports, read from the endpoint slacks of its timing reports.
  An OpenSTA session on the bank's final database and SPEF with the bank's constraints and sign-off's Liberty gave the same figures for every group.
* The flat figures are from the project's flat timing check of commit 693a6a0 on the final netlists and SPEF of both levels of release-2, as the run record *Flat timing and gate simulation of release-2* gives.

Each flat figure names the bank instance that gave it.
All figures are in ps.

.. list-table:: Functional mode
   :header-rows: 1

   * - Group
     - Setup at SS, bank
     - Setup at SS, flat
     - Hold at SS, bank
     - Hold at SS, flat
     - Hold at FF, bank
     - Hold at FF, flat
   * - ``req``
     - 33.4
     - 218.8 (``u_bank3``)
     - 52.0
     - 112.2 (``u_bank1``)
     - 13.2
     - 29.9 (``u_bank4``)
   * - ``req_credit``
     - 156.4
     - 512.6 (``u_bank7``)
     - 88.9
     - **18.6** (``u_bank1``)
     - 45.5
     - **3.5** (``u_bank0``)
   * - ``res``
     - 76.3
     - 460.4 (``u_bank4``)
     - 80.0
     - **27.9** (``u_bank6``)
     - 36.0
     - **8.0** (``u_bank6``)
   * - ``res_credit``
     - 24.4
     - 310.0 (``u_bank0``)
     - 71.1
     - 135.8 (``u_bank6``)
     - 24.9
     - 37.4 (``u_bank6``)
   * - ``ring``
     - 5,020.2
     - 8,846.1 (``u_bank3``)
     - 60.0
     - 122.3 (``u_bank0``)
     - 32.9
     - 62.8 (``u_bank0``)
   * - ``resets``
     - 55.7
     - 499.1 (``u_bank0``)
     - 47.0
     - 106.7 (``u_bank4``)
     - 14.1
     - 35.4 (``u_bank4``)
   * - ``scan``
     - 78.4
     - **-38.2** (``u_bank7``)
     - 33.0
     - 146.0 (``u_bank7``)
     - 14.8
     - 52.5 (``u_bank7``)

.. list-table:: Shift mode
   :header-rows: 1

   * - Group
     - Setup at SS, bank
     - Setup at SS, flat
     - Hold at SS, bank
     - Hold at SS, flat
     - Hold at FF, bank
     - Hold at FF, flat
   * - ``req``
     - 5,733.4
     - 9,218.8 (``u_bank3``)
     - 52.0
     - 112.2 (``u_bank1``)
     - 13.2
     - 29.9 (``u_bank4``)
   * - ``req_credit``
     - 5,856.4
     - 9,512.6 (``u_bank7``)
     - 88.9
     - **18.6** (``u_bank1``)
     - 45.5
     - **3.5** (``u_bank0``)
   * - ``res``
     - 5,776.3
     - 9,460.4 (``u_bank4``)
     - 80.0
     - **27.9** (``u_bank6``)
     - 36.0
     - **8.0** (``u_bank6``)
   * - ``res_credit``
     - 5,724.4
     - 9,310.0 (``u_bank0``)
     - 71.1
     - 135.8 (``u_bank6``)
     - 24.9
     - 37.4 (``u_bank6``)
   * - ``ring``
     - 5,020.2
     - 8,846.1 (``u_bank3``)
     - 60.0
     - 122.3 (``u_bank0``)
     - 32.9
     - 62.8 (``u_bank0``)
   * - ``resets``
     - 5,543.1
     - **5,061.2** (``u_bank0``)
     - 47.0
     - 231.7 (``u_bank5``)
     - 14.1
     - 125.5 (``u_bank5``)
   * - ``scan``
     - 5,778.4
     - **5,441.3** (``u_bank7``)
     - 33.0
     - 146.0 (``u_bank7``)
     - 14.8
     - 52.5 (``u_bank7``)

A figure in bold is a flat slack below the bank's own, where the side outside the bank takes more than its budget.
The bank's own worst setup path of the ``scan`` group starts at ``scan_in`` (78.4 ps at SS), and its ``scan_out`` ports alone read 103.3 ps at SS and 184.7 ps at FF in func.
The flat setup of ``scan`` at FF is 97.0 ps (``u_bank7``), also below the bank's ``scan_out`` slack.

Groups that use the other level's margin
----------------------------------------

``scan``, setup in both modes
   Every core chain ends in a bank, so a bank's ``scan_out`` pin drives the unit's ``scan_out`` port with no top register between them.
   On the worst path (``u_bank7`` ``scan_out[0]`` to the port ``scan_out[14]`` in the middle channel) the top's buffers and wire take 347 ps, and the port takes 500 ps of output delay in func, so the outside uses 847 ps of the 700 ps budget.
   Flat setup at SS in func is -38.2 ps there and -9.8 ps at ``u_bank3`` (``scan_out[7]``), against +103.3 ps for the bank alone, so flat timing does not close on this group.
   The top's own sign-off shows the same miss as -25.9 ps on the output port.
   The chain order that runs each chain through its bank chain first and then the top's flops puts a top register behind every bank ``scan_out`` and removes the cause.
   In shift the same paths keep 5,441.3 ps.

``req_credit`` and ``res``, hold at both corners
   The top registers that capture these outputs (``u_arbiter.credit_return`` and the landing registers of ``g_landing``) take their clock from the top's tree, which parts from the banks' trees at the unit's clock root.
   On the worst paths the capture clock arrives 68 ps (``req_credit`` of ``u_bank0`` at FF) to 102 ps (``res_data[138]`` of ``u_bank6`` at SS) after the launch clock, late against early, while the budget's minimum of 0 ps is taken at the bank's mean clock arrival.
   The flat hold of 3.5 ps and 8.0 ps at FF therefore rests on margin that the bank keeps for itself (45.5 ps and 36.0 ps alone).
   It is positive, and flat timing closes, but a bank built again with less hold margin on these outputs can fail flat while passing alone.

``resets``, setup in shift
   ``test_mode`` bypasses the reset synchronizers in shift, so the unit's ``rst_n`` and ``ring_rst_n`` pins, each with 4,000 ps of input delay at the port, reach the bank pins through the top's reset logic.
   The outside then takes about 480 ps more than the 4,000 ps budget, and the flat slack (5,061.2 ps) is below the bank's own (5,543.1 ps).
   The margin left is large, and no action is needed.

Every other group keeps more flat slack than the bank has alone, so the top's side of it stays within its budget.

What was not checked
--------------------

The flat figures of commits before 693a6a0 left out the shift mode's registers behind clock gates, because the kit's Liberty makes the clock gates' falling clock arc conditional on the enable and test pins; the release record's shift-mode flat figures therefore stand corrected here.
They also did not judge the ``resets`` and ``scan`` groups, which commit cdb8688 adds.
Flat timing was read at SS and FF only, and the bank alone at its sign-off corners.
The comparison of bank and flat slack is made per group on the worst path of each, so it shows where the outside takes more than its budget, but it does not prove that every other path of a group stays within it.
The SRAMs have only a typical timing view with a 10% derate, so every figure on a path through an SRAM is an estimate.
