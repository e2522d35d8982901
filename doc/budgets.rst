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
Both come from run release-8 (``make signoff`` on a clean checkout of commit 3ed39f7).

* The bank alone is the bank's sign-off of release-8: the worst slack of the paths through each group's ports.
  It is read from sign-off's timing tables (``timing/MODE/CORNER/sta.tsv``), whose rows give the worst path to each endpoint with its startpoint, as the lowest slack of the rows that start at an input of the group or end at an output of it.
  Every figure equals that of release-4, since the bank did not change.
  In release-4 an OpenROAD session on the bank's final database and SPEF of each corner, with sign-off's Liberty and the bank's constraints read in sign-off's order, gave the same figures through ``find_timing_paths -through`` the group's ports, and sign-off's worst setup and hold.
* The flat figures are from the project's flat timing check (``checks/flat_timing.tcl`` of commit 3ed39f7) on the final netlists and SPEF of both levels of release-8, run by the make target.

Each flat figure names the bank instance that gave it.
All figures are in ps.

.. The two tables are written by scripts/budget_tables.py from the log of make signoff and the bank's sign-off tables.

.. The two tables are written by scripts/budget_tables.py from the log of make signoff and the bank's sign-off tables.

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
     - 27.4
     - 314.1 (``u_bank3``)
     - 52.6
     - 86.0 (``u_bank0``)
     - 11.7
     - 13.9 (``u_bank5``)
   * - ``req_credit``
     - 33.5
     - 369.4 (``u_bank7``)
     - 194.6
     - **158.1** (``u_bank5``)
     - 95.2
     - **68.6** (``u_bank0``)
   * - ``res``
     - 80.7
     - 350.3 (``u_bank0``)
     - 74.8
     - **60.7** (``u_bank6``)
     - 33.8
     - **20.7** (``u_bank2``)
   * - ``res_credit``
     - 13.4
     - 288.2 (``u_bank0``)
     - 73.1
     - 130.5 (``u_bank7``)
     - 22.5
     - 33.6 (``u_bank3``)
   * - ``ring``
     - 5,018.8
     - 9,045.0 (``u_bank3``, ``u_bank4``)
     - 62.2
     - 119.2 (``u_bank0``)
     - 34.3
     - 54.5 (``u_bank0``)
   * - ``resets``
     - 46.6
     - 548.1 (``u_bank0``)
     - 48.3
     - 101.9 (``u_bank4``)
     - 15.4
     - 26.1 (``u_bank7``)
   * - ``scan``
     - 71.1
     - 588.7 (``u_bank6``)
     - 27.4
     - 83.0 (``u_bank4``)
     - 11.5
     - 25.2 (``u_bank2``)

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
     - 5,727.4
     - 9,314.1 (``u_bank3``)
     - 52.6
     - 86.0 (``u_bank0``)
     - 11.7
     - 13.9 (``u_bank5``)
   * - ``req_credit``
     - 5,733.5
     - 9,369.4 (``u_bank7``)
     - 194.6
     - **158.1** (``u_bank5``)
     - 95.2
     - **68.6** (``u_bank0``)
   * - ``res``
     - 5,780.7
     - 9,350.3 (``u_bank0``)
     - 74.8
     - **60.7** (``u_bank6``)
     - 33.8
     - **20.7** (``u_bank2``)
   * - ``res_credit``
     - 5,713.4
     - 9,288.2 (``u_bank0``)
     - 73.1
     - 130.5 (``u_bank7``)
     - 22.5
     - 33.6 (``u_bank3``)
   * - ``ring``
     - 5,018.8
     - 9,045.0 (``u_bank3``, ``u_bank4``)
     - 62.2
     - 119.2 (``u_bank0``)
     - 34.3
     - 54.5 (``u_bank0``)
   * - ``resets``
     - 5,541.4
     - **5,049.6** (``u_bank3``)
     - 48.3
     - 212.0 (``u_bank5``)
     - 15.4
     - 117.2 (``u_bank5``)
   * - ``scan``
     - 5,771.1
     - **5,284.7** (``u_bank3``)
     - 27.4
     - 83.0 (``u_bank4``)
     - 11.5
     - 25.2 (``u_bank2``)

A figure in bold is a flat slack below the bank's own, where the side outside the bank takes more than its budget.
Flat timing passes every group of every bank in both modes in release-8, with flat setup at FF of at least 580.2 ps in func and 5,404.0 ps in shift, and no pin of the flat design over its slew limit in either mode at SS or FF.
The request group's flat hold at FF is 13.9 ps (``u_bank5``), against 34.9 ps in release-7: the top's registers now sit on the middle of the banks' clock span, about 20 ps ahead of the banks' mean register, and the paths into the banks lose that lead as hold margin (design review case CL-11).
The rest of this page gives release-5's figures and the paths read in release-4, which were not read again for release-7 or release-8.
Release-4 missed flat hold at FF on ``u_bank2``'s ``res`` group (-5.6 ps) and ``scan`` group (-12.7 ps), before the top repaired hold at the registers behind the bank outputs with 25 ps of hold uncertainty.
The bank's own worst hold path of the ``scan`` group starts at ``ring_scan_in`` (27.4 ps at SS, 11.5 ps at FF), while its ``scan_out`` ports alone keep 129.6 ps at SS and 61.5 ps at FF in func.
In release-5 the flat hold of the group (69.1 ps at SS, 27.9 ps at FF) lay below the figures of ``scan_out`` alone, but the release-5 paths behind it were not read, so which port gives it is not known.

Groups that use the other level's margin
----------------------------------------

The figures below are release-5's.
The paths behind them were read only in release-4, in sta sessions that load both levels as the flat timing check does, at FF and SS in func and at SS in shift, and the causes given are from that reading.

``res`` and ``req_credit``, hold at both corners
   The flat hold of ``res`` is 53.1 ps at SS (``u_bank3``) and 22.1 ps at FF (``u_bank7``), against 74.8 ps and 33.8 ps for the bank alone.
   The flat hold of ``req_credit`` is 130.0 ps at SS (``u_bank5``) and 62.4 ps at FF (``u_bank0``), against 194.6 ps and 95.2 ps.
   Both groups end at top registers that capture a bank output with no logic between them, the landing registers of ``g_landing`` for ``res`` and ``u_arbiter.credit_return`` for ``req_credit``.
   These registers take their clock from the top's tree, which parts from the banks' trees at the unit's clock root, and in release-4 the capture clock arrived well after the launch clock on the worst paths, while the budget's minimum of 0 ps is taken at the bank's mean clock arrival.
   The top's hold repair makes up that difference with delay on the top's side, and it times each bank by the bank's fast Liberty view, which holds the clock-to-output of the bank's late analysis for both edges.
   The top repairs hold at the registers behind the banks' outputs with 25 ps of hold uncertainty (the constraints' 10 ps and 15 ps more) to cover that.
   Both groups pass with margin, so no action is needed.

``resets``, setup in shift
   ``test_mode`` bypasses the reset synchronizers in shift, so the unit's ``rst_n`` and ``ring_rst_n`` pins, each with 4,000 ps of input delay at the port, reach the bank pins through the top's reset logic.
   The flat slack (5,015.2 ps on ``u_bank0``) is below the bank's own (5,541.4 ps), and in release-4 the worst path ran from ``ring_rst_n`` to ``u_ring.status_copy[95]`` of ``u_bank0``.
   The margin left is large, and no action is needed.

``scan``, setup in shift
   Every chain enters its bank first, so the unit's ``scan_in`` and ``ring_scan_in`` pins, with 4,000 ps of input delay at the port, reach the bank's scan inputs through the top's buffers and wire alone.
   The flat slack (5,263.8 ps on ``u_bank0``) is below the bank's own (5,771.1 ps), and in release-4 the worst path ran from ``ring_scan_in`` to ``u_ring.command_hold[16]`` of ``u_bank0``.
   The margin left is large, and no action is needed.

Every other group keeps more flat slack than the bank has alone, so the top's side of it stays within its budget.

What was not checked
--------------------

Flat timing was read at SS and FF only, and the bank alone at its sign-off corners.
The comparison of bank and flat slack is made per group on the worst path of each, so it shows where the outside takes more than its budget, but it does not prove that every other path of a group stays within it.
The paths behind release-5's flat figures were not read, and the bank's figures of release-5 were read from sign-off's timing tables alone, without the OpenROAD session of release-4.
The SRAMs have only a typical timing view with a 10% derate, so every figure on a path through an SRAM is an estimate.
