Top sign-off runs
=================

top-signoff-1: first full run on the routed top
-----------------------------------------------

``signoff run signoff/hju_top.toml -j 6`` on the routed top of run top-route-1 (its ECO stage and GDS of commit
9a9432a), with the bank of commit 038532d.
Verdict: SIGNOFF FAIL, 23 checks passed.
The run's lines for the checks that failed, as printed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 241 s
           fail macros: 17 of 1336 macro inputs differ from the synthesised netlist: u_bank7/scan_in[0], u_bank7/scan_in[1], ...
   FAIL  rtl          4 of 6 items passed, 913 s
           fail registers: 7263 of 12924 registers' next states differ from the RTL: u_arbiter.credit_left[1], u_arbiter.credit_count[0], ...
           fail macros: 32 of 1336 macro inputs differ from the RTL: u_bank7/scan_in[0], u_bank7/scan_in[1], ...
   FAIL  electrical   7 of 13 items passed, 2642 s
           fail slew/func/SS: 144 pins over; worst _54192_/Y 0.4446 ns (at most 0.32), _54194_/Y 0.431 ns (at most 0.32)
           fail slew/func/TT: 10 pins over; worst wire9791/A 0.3929 ns (at most 0.32), _52206_/C2 0.3333 ns (at most 0.32)
           fail slew/func/FF: 19 pins over; worst wire9791/A 0.3929 ns (at most 0.32), _52206_/C2 0.3455 ns (at most 0.32)
   FAIL  slack        24 of 30 items passed, 2645 s
           fail setup/func/SS: -0.043249 ns (at least 0), g_landing[3].u_landing.landing_valid$_SDFF_PN0_/QN to g_output[3].u_output.g_skid[0].data[128]$_DFF_P_/D; 342 of 27228 endpoints miss, by 3.03 ns in all
           fail output_setup/func/SS: -0.026462 ns (at least 0), u_bank7/scan_out[0] to scan_out[14]; 2 of 673 endpoints miss, by 0.03989 ns in all
           fail hold/func/SS: -0.000596 ns (at least 0), g_lane[0].u_hash.hashed_row[79]$_DFF_P_/QN to g_lane[0].u_hash.row[35]$_DFF_P_/SI; 1 of 27228 endpoints miss
           fail hold/func/TT: -0.000806 ns (at least 0), (the same path); 1 of 27228 endpoints miss
   FAIL  clocks       14 of 16 items passed, 4883 s
           fail slew/func/TT: 98.642 ps (at most 60), req_valid[3]$_SDFF_PN0_/CLK; 7 of 12945 pins over
   FAIL  ir           0 of 2 items passed, 5589 s
           fail drop/VSS: 3.7851 % (at most 2), 26.5 mV at u_bank6 (327.048, 80.217)
           fail drop/VDD: 16.062 % (at most 2), 112 mV at place14352 (188.622, 155.79)
   ERROR record       0 of 1 items passed, 0 s

The shift mode repeats the functional mode's slew, hold and clock-slew lines.
Passed: lock, design, bench (16 of 16), size, coverage, structure, crossings, grid, gatesim (24 of 24), lvs,
placement, macros, mutants, parasitics, corners, drc (3 of 3; 127,911 markers in 17 rules that stock blocks break
too), constrained, exceptions, sdc, power (321.4 mW), routing, levels, goals.

Causes, as read from the run's reports and from the routed database:

- equiv, macros: the scan stitch moves each bank's scan inputs from the top's scan ports, where the RTL joins them,
  onto the last top register of the chain, as the scan plan orders. ``[[inserted]] ports`` takes the top's ports only
  (a trial entry naming ``u_bank*/scan_in*`` stopped the check with "matches no port of the final netlist").
- rtl: synthesis merged the lane copies of the folded seed into lane 0 and the applied seed, and the eight bank reset
  registers into the core reset register (269 RTL registers without partner, 15 bank reset pins unmatched), and
  widened ``u_arbiter.credit_count`` by 4 and ``u_return.earlier`` by 8, so that their flops carry other words' names
  (``credit_count[1][0]`` is bank 4's bit 0). Every register behind them stays unproved.
- ir: the VDD rail along each bank edge of the spine had no via stack to M5, because the bank grid's 1.0 um halo cut
  the core grid 0.08 um short of it, so it was fed only from the channels, 130 um apart; the M7 to M9 mesh left
  20 to 27 mV at the banks on both nets.
- setup: the landing register of g_landing[3] is clocked 74 ps after the output skid registers that it feeds, and a
  fanout-52 net from place10526 reaches a far sink with 333 ps of slew, which makes one AO222 214 ps slow.
- electrical slew: long request and scan nets whose extracted slew exceeds the global-route estimate that repair
  used.
- clock slew: the 7 pins hang on two trim buffers of the top's tree, clk_trim_275 (6 sinks: req_valid and
  credit_return registers) and clk_trim_216 (11 sinks in g_landing[3]), whose sinks lie far apart.
- hold: a direct scan connection, hashed_row[79] to the scan input of row[35], whose capture clock arrives 46 ps
  after its launch clock through two trim buffers.
- record: the top had no row in ``runs/signoff.csv`` yet.
