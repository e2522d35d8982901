Top placement timing
====================

The first global placement of ``hju_top`` at the SS corner missed the 1.0 ns clock by 163 ps, with a total negative slack of 260 ns over several thousand endpoints.
The bank was timed through a slow view written from its placed database, so the figures are estimates for the paths that cross a bank pin.
The worst groups were deep paths of the top's RTL::

    start                                   end                                  levels  slack_ps  paths
    g_lane[*].u_hash.row[*]                 g_lane[*].u_hash.stage_folded[*]         23    -163.4     17
    g_lane[*].u_window.g_slot[*].bank[*]    g_lane[*].u_lane.entry_data[*]           29    -143.4   1088
    g_landing[*].u_landing.queue_count[*]   out2_data[*]                             24     -99.2     57

The window-full decision reached back through the hash stage into the lane buffer, the landing buffers chose their head through a counter compare, and the first hash stage started from the seed and the key through one XOR and a fold.
The lane ports were written straight into a circular lane buffer, the landing heads were ranked by thermometer codes with a one-hot select, the next states of the lane, landing and skid buffers were prepared for both outcomes of a late pop or push, and the slot bank selects were decoded one-hot.
The seed is now folded as it is applied, and every lane's hash keeps a folded copy, so the first hash stage starts from a local register.
The bank at queue depth 12 moved the credit path from about -10 to -36 ps with no change at the top, so the arbiter now reads a registered credit flag, which lengthens the credit loop from five to six cycles.
A window room signal taken from registered state alone dropped the rate to 3,446 probe rows per 1,000 cycles, below the 3,500 floor, and was not kept.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ns)
     - Worst group
   * - first top
     - -163.4
     - -260.5
     - first hash stage
   * - circular lane buffer, one-hot landing head
     - -121.2
     - -230
     - landing data to the skid count
   * - prepared next states, one-hot slot banks
     - -57.6
     - -1.38
     - first hash stage
   * - folded seed copies
     - -15.4
     - -0.07
     - first hash stage
   * - same RTL against the bank at queue depth 12
     - -35.7
     - -5.52
     - credit pulse to the lane buffers
   * - registered credit flags
     - -11.1
     - -0.05
     - second hash stage into the window

Every kept change passed the bench in full, with 3,898 to 3,911 probe rows per 1,000 cycles and a latency of 11 cycles.
The last run is within the 5% of the period that placement allows, with 59 endpoints of the second hash stage and 40 of the first still short, where synthesis builds the final adder as a chain of about 12 gates.
The clock tree and routing of the top have not been run yet, and hold at the bank pins was not examined.
