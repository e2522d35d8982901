Bank placement timing
=====================

The first global placement of ``hju_bank`` at the SS corner missed the 1.0 ns clock by 256 ps.
Ideal clocks were used, with scan flops, clock gates, 5% derates, 10% on the SRAMs and 30 ps of uncertainty in.
The path groups in ``build/hju_bank/reports/place.groups.txt`` showed the cause::

    start                            end                        levels  slack_ps  paths
    u_match_store.merge_forward[*]   count_uncorrectable[*]         26    -255.7     16
    u_match_store.merge_forward[*]   count_corrected[*]             28    -240.5     16
    u_match_store.merge_forward[*]   u_match_store.u_sram.write_data[*]  26  -121.7  39

The match-word decode result fed the ECC status counters in the same cycle as the merge, and the merge stage held the decoder, the forwarding mux and the encoder in series.
The counter increments were registered first, and the result-queue room was prepared for each possible reservation one stage earlier.
The match word was then decoded on its way out of the SRAM, and the forwarding network carries decoded words, so the merge stage holds only the merge and the encoder.
The request queue depth was then raised from 8 to 12 to bring the bank nearest its cell estimate, and the bank met its clock at placement.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Worst group
   * - first bank
     - -255.7
     -
     - 21,318
     - match merge to the error counters
   * - counters registered
     - -28.0
     - -290.4
     -
     - match merge to the match write data
   * - decode before the merge
     - -18.4
     - -33.7
     - 21,685
     - forwarded word to the match decode register
   * - ``QUEUE_DEPTH`` 12
     - +1.5
     - 0.0
     - 23,234
     - forwarded word to the match decode register

The last run placed 3,170 um2 of cells in a core of 17,069 um2 at a starting utilization of 52.9%, and the global-route estimate showed no overflow (13.3% of the tracks used, 23.8% on M2).
Only ideal clocks were timed here, and the fast corner and the shift mode were not.
