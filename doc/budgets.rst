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
Both come from run release-4 (``make signoff`` on a clean checkout of commit 6d40cea).

* The bank alone is the bank's sign-off of release-4: the worst slack of the paths through each group's ports.
  It is read from sign-off's timing tables (``timing/MODE/CORNER/sta.tsv``), whose rows give the worst path to each endpoint with its startpoint, as the lowest slack of the rows that start at an input of the group or end at an output of it.
  An OpenROAD session on the bank's final database and SPEF of each corner, with sign-off's Liberty and the bank's constraints read in sign-off's order, gave the same figures through ``find_timing_paths -through`` the group's ports, and sign-off's worst setup and hold.
* The flat figures are from the project's flat timing check (``checks/flat_timing.tcl`` of commit 6d40cea) on the final netlists and SPEF of both levels of release-4, run beside the make target.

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
     - 27.4
     - 118.8 (``u_bank7``)
     - 52.6
     - 122.8 (``u_bank0``)
     - 11.7
     - 27.9 (``u_bank5``)
   * - ``req_credit``
     - 33.5
     - 401.3 (``u_bank7``)
     - 194.6
     - **136.1** (``u_bank5``)
     - 95.2
     - **60.2** (``u_bank0``)
   * - ``res``
     - 80.7
     - 450.0 (``u_bank4``)
     - 74.8
     - **20.3** (``u_bank7``)
     - 33.8
     - **-5.6** (``u_bank2``)
   * - ``res_credit``
     - 13.4
     - 264.7 (``u_bank0``)
     - 73.1
     - 167.2 (``u_bank3``)
     - 22.5
     - 48.0 (``u_bank6``)
   * - ``ring``
     - 5,018.8
     - 8,823.0 (``u_bank3``, ``u_bank4``)
     - 62.2
     - 157.4 (``u_bank0``)
     - 34.3
     - 79.1 (``u_bank0``)
   * - ``resets``
     - 46.6
     - 475.1 (``u_bank2``)
     - 48.3
     - 124.4 (``u_bank5``)
     - 15.4
     - 39.5 (``u_bank5``)
   * - ``scan``
     - 71.1
     - 602.3 (``u_bank5``)
     - 27.4
     - 34.6 (``u_bank2``)
     - 11.5
     - **-12.7** (``u_bank2``)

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
     - 9,118.8 (``u_bank7``)
     - 52.6
     - 122.8 (``u_bank0``)
     - 11.7
     - 27.9 (``u_bank5``)
   * - ``req_credit``
     - 5,733.5
     - 9,401.3 (``u_bank7``)
     - 194.6
     - **136.1** (``u_bank5``)
     - 95.2
     - **60.2** (``u_bank0``)
   * - ``res``
     - 5,780.7
     - 9,450.0 (``u_bank4``)
     - 74.8
     - **20.3** (``u_bank7``)
     - 33.8
     - **-5.6** (``u_bank2``)
   * - ``res_credit``
     - 5,713.4
     - 9,264.7 (``u_bank0``)
     - 73.1
     - 167.2 (``u_bank3``)
     - 22.5
     - 48.0 (``u_bank6``)
   * - ``ring``
     - 5,018.8
     - 8,823.0 (``u_bank3``, ``u_bank4``)
     - 62.2
     - 157.4 (``u_bank0``)
     - 34.3
     - 79.1 (``u_bank0``)
   * - ``resets``
     - 5,541.4
     - **5,048.2** (``u_bank0``)
     - 48.3
     - 234.6 (``u_bank5``)
     - 15.4
     - 125.5 (``u_bank5``)
   * - ``scan``
     - 5,771.1
     - **5,251.0** (``u_bank0``)
     - 27.4
     - 34.6 (``u_bank2``)
     - 11.5
     - **-12.7** (``u_bank2``)

A figure in bold is a flat slack below the bank's own, where the side outside the bank takes more than its budget.
Flat timing misses on two groups of ``u_bank2``, hold at FF on ``res`` (-5.6 ps) and ``scan`` (-12.7 ps), in both modes.
Every other group of every bank passes, with flat setup at FF of at least 386.6 ps in func and 5,386.8 ps in shift.
The bank's own worst hold path of the ``scan`` group starts at ``ring_scan_in`` (27.4 ps at SS, 11.5 ps at FF), while its ``scan_out`` ports alone keep 129.6 ps at SS and 61.5 ps at FF in func.
The flat hold of the group comes from ``scan_out`` in every bank, so at SS too it lies below the bank's own figure for those ports.

Groups that use the other level's margin
----------------------------------------

The paths behind the figures below were read in sta sessions that load both levels as the flat timing check does, at FF and SS in func and at SS in shift.

``res`` and ``scan``, hold at both corners
   Release-4 misses flat hold at FF on ``u_bank2``'s ``res`` group (-5.6 ps) and ``scan`` group (-12.7 ps), in both modes, so flat timing does not close.
   Both groups end at top registers that capture a bank output with no logic between them, the landing registers of ``g_landing`` for ``res`` and, for ``scan_out``, the top flop that follows the bank on each core chain.
   These registers take their clock from the top's tree, which parts from the banks' trees at the unit's clock root, and on the worst paths the capture clock arrives well after the launch clock, while the budget's minimum of 0 ps is taken at the bank's mean clock arrival.
   On ``u_bank2`` at FF the capture clock comes 79.6 ps after the launch clock on ``res_data[35]`` and 82.0 ps after it on ``scan_out[0]``, and at SS 104.3 ps on ``res_data[125]`` of ``u_bank7`` and 108.5 ps on ``scan_out[0]`` of ``u_bank2``.
   The top's hold repair has to make up that difference with delay on the top's side, and it times each bank by the bank's fast Liberty view.
   That view holds the clock-to-output of the bank's late analysis for both edges (239.3 ps from ``clk`` to ``scan_out[0]`` at the top's 12.6 fF, where the bank alone reads 231.8 ps in its early analysis), so the repair stopped about 10 ps short of flat timing on the paths out of the banks.
   The top's sign-off reads through the same view, so it gives the ``scan_out[0]`` link of ``u_bank2`` -2.9 ps where flat timing gives -12.7 ps.
   The same cause leaves ``u_bank3``, ``u_bank6`` and ``u_bank7`` below the bank's own ``res`` figure at both corners (0.2 ps on ``u_bank7`` at FF), and every bank's ``scan_out`` below the 61.5 ps that the bank keeps alone at FF.
   Commit a9dc2f6 repairs hold at the registers behind the banks' outputs with 25 ps of hold uncertainty in every top repair (the constraints' 10 ps and 15 ps more), which reaches 1,321 register clock pins behind 1,384 bank outputs on release-4's routed top.
   It has not yet run in a full ``make signoff``, so both groups stay open in ``signoff/pending`` with release-4's figures.

``req_credit``, hold at both corners
   The top register that captures each ``req_credit`` (``u_arbiter.credit_return``) is clocked from the top's tree too, 34.2 ps after the launch clock on ``u_bank0`` at FF.
   The flat hold of 136.1 ps at SS and 60.2 ps at FF rests on margin that the bank keeps for itself (194.6 ps and 95.2 ps alone).
   It is positive with a wide margin, so no action is needed.

``resets``, setup in shift
   ``test_mode`` bypasses the reset synchronizers in shift, so the unit's ``rst_n`` and ``ring_rst_n`` pins, each with 4,000 ps of input delay at the port, reach the bank pins through the top's reset logic.
   On the worst path, ``ring_rst_n`` to ``u_ring.status_copy[95]`` of ``u_bank0``, the outside then takes 493.2 ps more than the 4,000 ps budget, and the flat slack (5,048.2 ps) is below the bank's own (5,541.4 ps) on the same path.
   The margin left is large, and no action is needed.

``scan``, setup in shift
   Every chain enters its bank first, so the unit's ``scan_in`` and ``ring_scan_in`` pins, with 4,000 ps of input delay at the port, reach the bank's scan inputs through the top's buffers and wire alone.
   On ``ring_scan_in`` to ``u_ring.command_hold[16]`` of ``u_bank0`` the outside takes 584.6 ps more than the 4,000 ps budget (5,251.0 ps flat against 5,835.6 ps for the bank alone), and on ``scan_in[0]`` 536.2 ps more (5,251.6 ps against 5,787.8 ps).
   The margin left is large, and no action is needed.

Every other group keeps more flat slack than the bank has alone, so the top's side of it stays within its budget.

What was not checked
--------------------

Flat timing was read at SS and FF only, and the bank alone at its sign-off corners.
The comparison of bank and flat slack is made per group on the worst path of each, so it shows where the outside takes more than its budget, but it does not prove that every other path of a group stays within it.
The fix of commit a9dc2f6 was read only on release-4's routed top, not in a full run, and no flat figure of it is given here.
The SRAMs have only a typical timing view with a 10% derate, so every figure on a path through an SRAM is an estimate.
