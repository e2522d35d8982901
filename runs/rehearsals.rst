Metal-only rehearsals on release 1.1
====================================

Each rehearsal applies its level's patch in ``eco/`` to the final databases of the release run, with the ECO stage and its own sign-off configuration, as *Metal-only ECOs* gives.
Both patches move ``REVISION`` from 0x11 to 0x12 and put the level's small spare buffer of one cluster ahead of the D input of a ``ring_clk`` register, so that a live net is cut and joined again on metal alone.

Bank, on release-9's bank
-------------------------

``make bank-metal-eco ECO=rehearsal`` ran from a clone of commit 23654be whose build folder is release-9's (commit 1a4f72c), at a lower priority beside the release run, from 15:31 to 16:00 UTC on 2026-12-27.
The patch names ``spare_2_0_buffer_x2`` and net ``_19407_`` at the D input of ``u_ring.register_two`` (``INJECT_CTRL`` bit 1), which release-9's final bank holds as the patch says.
The stage's log, as printed:

.. code-block:: text

   metal_eco: nets changed by the patch (7): _19407_, eco_rehearsal_register_two, spare_2_0_low, u_ring.revision\[0\], u_ring.revision\[1\], u_ring.u_revision.high\[1\], u_ring.u_revision.low\[0\]
   metal_eco: other nets whose wires the router moved (0):
   metal_eco: route time 1394.5 s
   metal_eco: 0 router violations
   metal_eco: 248902 cells, each with its master, place and orientation unchanged
   metal_eco: corner slack    before_ps   after_ps before_tns  after_tns
   metal_eco: SS     setup          5.0        5.0        0.0        0.0
   metal_eco: SS     hold          29.3       29.3
   metal_eco: FF     setup        131.5      131.5        0.0        0.0
   metal_eco: FF     hold           6.1        6.1

The target then stopped, as it must, where it streams the released top again with the patched bank, because release-9's top had not been routed yet (``stage: hju_top 7_gds: missing input build/hju_top/final.def``).
The bank's own outputs, its GDS and timing views, were written before that.

``signoff run signoff/hju_bank.rehearsal.toml -j 6 --record`` on those outputs, from the same clone, 16:08 to 16:38 UTC (the clone moved to commit 7efc0e1 during the run, which changes only the top's patch):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 140 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS hju_bank.rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change to the base layers, the placement, the pins or the outline, and the goals no cell added, removed, resized or moved; sign-off counts 5 nets with new wires.
The bench (16 of 16), the gate simulations (24 of 24) and the equivalence and RTL checks ran on the patched sources, which set the bank's ``REVISION`` to 0x12 and the testbench's expected value with it.
Hold at FF stays at +6.1 ps, the release's own figure, with no cell added: the buffered path is a ``ring_clk`` path, and the bank's worst hold path at FF lies elsewhere (``init_count[6]`` to ``build_word_old``).
The record's figures are in ``runs/signoff.csv`` under ``hju_bank.rehearsal``.

Not run yet: the bank patch carried through the top (``make top-metal-eco ECO=rehearsal BANK_ECO=rehearsal``), the top's own rehearsal and its sign-off, and the flat timing and clock insertion checks over both patched levels, which all need release-9's routed top.
The top's patch names ``spare_1_1_buffer_x2`` and net ``_16910_`` at the D input of ``u_ring.seed[2]``, as release-9's placed top holds them; the ECO stage stops if the final top differs.
