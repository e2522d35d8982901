Metal-only ECOs
===============

A metal-only ECO changes the connections of cells that a released level already holds, and nothing else. The
cells for it are the spare cells of each level and the tie-high and tie-low pair behind each bit of the ``REVISION``
register. An ECO named ``NAME`` of a level ``LEVEL`` (``hju_bank`` or ``hju_top``) is two files in this folder:

- ``LEVEL.NAME.eco``, the layout patch, which the ECO stage applies to the level's released final database.
- ``LEVEL.NAME.patch``, the matching change of the RTL and the testbench (the new ``REVISION`` value, and the value
  that the testbench expects), as a unified diff for ``patch -p1``. It is optional.

The released sources stay as they are, so the release still rebuilds from them.

Layout patch
------------

The patch holds one command a line, and ``#`` starts a comment. Cells, pins and nets are named as in the level's final
netlist, with or without the backslashes that the database puts before brackets.

.. list-table::
   :header-rows: 1

   * - Command
     - Effect
   * - ``revision BIT high`` or ``revision BIT low``
     - Moves bit ``BIT`` (0 to 7) of the level's ``REVISION`` to the other cell of its tie pair. The bit's net keeps
       its name and loads and takes the other cell as its driver.
   * - ``net NAME``
     - Creates a net (letters, digits and underscores).
   * - ``disconnect CELL PIN``
     - Takes a pin off its net.
   * - ``connect CELL PIN NET``
     - Puts a pin that is on no net onto ``NET``.

A spare buffer is put into a net, ahead of one load, like this:

.. code-block:: text

   # Buffer the load of u_core/a_net at cell_x/A with the spare buffer of cluster 3_4
   net eco_buffer_1
   disconnect spare_3_4_buffer A
   connect spare_3_4_buffer A u_core/a_net
   disconnect cell_x A
   connect cell_x A eco_buffer_1
   connect spare_3_4_buffer Y eco_buffer_1

The stage checks the whole patch before it routes, and stops on a line it cannot read, a cell, pin or net that does
not exist, a supply pin or net, a pin that is connected already, a revision bit that already has the value, and an
input that the patch leaves on no net. After the change it stops on a net with loads and no driver or with two
drivers, and on any cell whose master, place or orientation differs from the release. No command adds, removes,
moves or resizes a cell.

Stage
-----

``make bank-metal-eco ECO=NAME`` builds the bank ECO in ``build/eco/hju_bank-NAME/``. That folder is laid out like the
project's root, with the flow linked and the RTL and testbench copied and patched, so the flow's own scripts write the
ECO's files under its ``build/hju_bank/``. The target synthesizes the patched RTL, applies the layout patch to
``build/hju_bank/final.odb``, routes the changed nets, and writes the database, DEF, netlist, parasitics, GDS and timing
views. It then streams the released top again with the patched bank, and writes the top's views.

``make top-metal-eco ECO=NAME BANK_ECO=BANK`` does the same for the top in ``build/eco/hju_top-NAME/``, on the bank of
the bank ECO ``BANK``, or on the released bank when ``BANK_ECO`` is not given. ``BANK_RELEASE`` and ``TOP_RELEASE``
name other released build folders.

The stage's log, ``logs/7_metal_eco.log`` under the level's folder, gives the nets that the patch changed, the other
nets whose wires the router moved, the route time, the router's spacing and antenna counts, and the worst setup and
hold slack at SS and FF before and after the change.

Sign-off
--------

Each ECO has its own configuration, ``signoff/LEVEL.NAME.toml``, with the level's locked limits, its ``[frozen]``
table (the released final database as the start, and ``base_layers``, ``placement``, ``pins`` and ``outline`` kept),
and goals of no cell added, removed, resized or moved. ``make bank-metal-eco-signoff ECO=NAME`` and
``make top-metal-eco-signoff ECO=NAME BANK_ECO=BANK`` run it. The top's configuration of a bank ECO that changes
nothing in the top names the top's files under ``build/eco/hju_bank-NAME/build/hju_top/``.

``make metal-eco-flat-timing`` and ``make metal-eco-clock-insertion``, with the same variables, run the flat timing
and the clock insertion checks over both levels on the sign-off outputs of the top ECO and its bank.
