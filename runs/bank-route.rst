Bank clock tree, routing and first sign-off run
===============================================

The bank of commit 52c04df (request queue depth 8) was taken from its placement through the clock tree, global and detailed routing, fill and GDS, and then through a full ``signoff run`` (``make bank-gds bank-routed-views``, then ``signoff run signoff/hju_bank.toml -j 6``).
The first trees hung the five SRAM clock pins on the register tree, which loaded its trunks: setup after the tree fell to -529 ps and then -949 ps, and the spread of register arrivals rose to 135 to 170 ps.
The SRAM clock pins are now taken off the net before the tree is built and driven afterwards by two BUFx12 of their own from the tap nearest a target 40 ps ahead of the mean register arrival.
Register arrivals at SS then moved from 217 to 355 ps to 212 to 291 ps, and setup and hold met after the tree.

From the sign-off run::

    setup/func/SS  -0.012921 ns, data_forward[0]$_SDFF_PN0_/QN to decode_match[1]$_DFF_P_/D; 1 of 10897 endpoints miss
    drop/VSS 1.542 % (at most 1), 10.8 mV at u_match_store.u_sram.u_macro (113.54, 29.856)
    port_buffers 10 ports meet logic with no buffer or pad between: req_valid, ring_in[0], ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS at SS, extracted
     - -12.9 ps (one endpoint)
   * - hold WNS at FF, extracted
     - -2.9 ps (two endpoints, both modes)
   * - clock latency and skew (sign-off)
     - 234 ps, 55 ps
   * - register arrival at SS
     - 192 to 282 ps (bank share 300 ps)
   * - global-route overflow
     - 0
   * - router violations, DRC, LVS
     - 0, 0 (13,098 stock markers), pass
   * - static IR drop
     - VSS 1.54%, VDD 1.03% (bank share 1.0%)
   * - power on the workload
     - 35.4 mW, of which 30.3 mW in the SRAMs (estimates)
   * - cell area, utilization
     - 4,059 um2, 60.4%
   * - detailed route
     - 2,218 s at 6 threads

The bank was synthesized and placed again at queue depth 12 while this database was finished, so equivalence and the RTL comparison were judged against a newer netlist and failed, and the bench items of the run read case files that were being regenerated.
Those items say nothing about this layout.
A clock tree on the depth-12 placement gave -0.3 ps of setup and +11.7 ps of hold with 1,796 hold buffers, and its routing was stopped for lack of time.
An ECO that buffered the ten ports rerouted the whole design and was stopped, so the ports must be buffered ahead of the tree instead.
