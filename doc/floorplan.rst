Floorplan
=========

Both images share one pinout and one shell placement. The shell is placed
once, with the firewall image, and its placement is written to
``constraints/shell_placement.txt`` by ``flow/shell_lock.py``. Every later
run of either image places the variant logic around it. The shell's
flip-flops, block RAMs, I/O cells, global buffers and PLL are fixed to the
sites that they took in the locking run. Its remaining cells (LUTs, carry
chains, distributed RAM) are confined to a region around the tiles that its
cells took. The parsers are variant logic but are confined to a region as
well, so that a parser never again lands across the die from the cells that
feed it. The context core ``u_ctx`` is free apart from its block RAM anchors.

Shell units
-----------

The shell placement fixes cells by name, and both images must find every
fixed cell in their netlists. ``flow/synth.sh`` therefore maps each shell
unit (``u_clocks``, ``u_resets``, the ingress and egress ports,
``u_sdram``, ``u_qspi``, ``u_registers``, ``u_supervisor``) in a yosys run
of its own. The unit is elaborated with the whole design, its private
names are numbered again in their order within the unit and its modules
and items are sorted (``flow/canonical_rtlil.py``), and a fresh run maps
it and names its cells. The top level and the context core are then
mapped with the units as boxes, and the unit netlists take their place
before the design is flattened. Mapping all units in one run gave them
other netlists whenever the context core changed, because the mapping
passes follow a counter that is shared by the whole design (design review,
row R50). The register block takes the image bit as an input, so it is the
same module in both images. CI requires the unit netlists of both images,
and of a synthesis with a changed context core, to be equal
(``flow/unit_compare.py``).

A cell belongs to a unit when its name starts with one of the unit's
prefixes. The longest matching prefix decides, so ``port[0].u_ingress.u_parser.``
takes the parser out of its port. Every ``TRELLIS_IO``, ``IOLOGIC``,
``SIOLOGIC``, ``DCCA`` and ``EHXPLLL`` is fixed whatever its name.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Region
     - Name prefixes
     - Contents
   * - ``port0`` to ``port3``
     - ``port[N].u_ingress.``, ``port[N].u_egress.``
     - RGMII receive and transmit, MAC, FIFOs, packet buffer, request and verdict FIFOs, counters
   * - ``parser0`` to ``parser3``
     - ``port[N].u_ingress.u_parser.``
     - parser and tuple hash (``mix_key`` is called inside the parser), confined only
   * - ``sdram``
     - ``u_sdram.``, ``sdram_``
     - controller, queues, crossings, I/O registers, tristate inverters
   * - ``host``
     - ``u_qspi.``, ``u_qspi_clock_buffer``, ``u_registers.``, ``qspi_``, ``host_``, ``mdc_``, ``mdio_``
     - QSPI front end, registers, statistics, transmit counters, MDIO
   * - ``supervisor``
     - ``u_clocks.``, ``u_resets.``, ``u_supervisor.``, ``heartbeat_``, ``phy``, ``osc_reset``, ``pll_locked_status``, ``board_reset_n``
     - PLL, reset synchronizers, clock monitors, heartbeats, PHY resets

Cells of no unit (``u_ctx.``, ``tags_kept_`` and cells that nextpnr names
itself, such as ``$nextpnr_CCU2C_12``) are free.

Fixed cells and regions
-----------------------

nextpnr-ecp5 0.11 packs a flip-flop whose D input comes from a LUT into one
macro with that LUT. A ``BEL`` attribute on such a flip-flop is not usable:
the static placer stops on an assertion (``slot == nullptr`` in
``ecp5/arch.h``) and the HeAP placer moves the flip-flop anyway, both seen
on a 48-flip-flop test design. The shell is therefore fixed after packing,
by the ``--pre-place`` script ``flow/regions.py``, which binds every fixed
flip-flop together with the LUT that feeds it (same slice, ``FFn`` beside
``Kn``). The packer has already placed the I/O cells, the global buffers
and the PLL from the pins, and the script checks each of them against its
locked site. A flip-flop packed into a carry chain or a wide-LUT macro is
not fixed, because the whole macro would have to be bound, and is confined
with the rest of its unit. The static placer's legaliser can rip up a
placed cell that is not part of a macro, so each fixed flip-flop without a
LUT and each fixed block RAM also gets a region of its own single site.

A region is the bounding box of the tiles in which the unit had a cell in
the locking run, widened by 2 tiles. It must be a single rectangle. With
regions made of several rectangles (483 for the same 11 units), the
annealing that ends the static placement did not get past its first
iteration in 30 minutes on the full design, where it otherwise takes 3 to
6 minutes. The static placer ignores regions while it spreads the cells,
and its legaliser places every confined cell inside its region. On a test
design of two small units, the 129 cells of one unit, confined to a
rectangle about 40 columns and 55 rows from where the placer put them
unconstrained, all landed inside, and 17 flip-flops of the other unit,
fixed 20 columns from their unconstrained sites, stayed there.

The annealing that ends the placement tests the region of the cell that
it moves, but not of the cell that it swaps into the vacated site, so a
confined cell can leave its region in a swap (review row R52). The
``--pre-route`` script ``flow/pre_route.py`` therefore runs
``flow/region_repair.py`` first, which moves every LUT found outside its
region, with the flip-flops that it feeds through DI, to the nearest free
site inside where the slice stays legal. Any other cell outside its region
is left and reported, and the placement check below fails the seed.

``flow/regions.py`` fails when a fixed cell is missing from the packed
netlist, when a fixed site is taken or claimed by a block RAM anchor, when
a fixed flip-flop is packed into a carry or wide-LUT macro, when a slice
becomes illegal, and when a region receives no cell.

Synchronizer pairs
------------------

The two stages of every synchronizer are fixed in one tile, so that the
net between them stays below the 1.0 ns of the clock and reset plan.
nextpnr-ecp5 has no relative placement for flip-flops, so the generator
chooses the sites itself. It finds the pairs as ``flow/sync_check.py``
does, fixes any stage outside the shell units at its routed site (33
stages in the context core that yosys names after context-clock nets),
and then moves one stage of each pair that is split across tiles.

The first stage moves into the second stage's tile, taking the other
flip-flop of the second stage's slice if it is free and any free
flip-flop of the tile otherwise. The second stage's loads are in the
destination clock, so their paths keep the placement that met timing,
and the longer route falls on the crossing into the first stage, whose
bound is a whole period of the faster clock. When the second stage's tile
has no room, the second stage moves into the first stage's tile in the
same way. When neither has room, both take a free slice within two tiles
of the second stage.

A site is free when no fixed cell holds it, or the LUT slot beside it for
a flip-flop fixed with its LUT. The other cells are placed again around
the fixed ones. A site is legal under the rules that nextpnr-ecp5 checks:
every flip-flop of a tile has the same clock and set/reset net, with the
same inversions and the same synchronous or asynchronous mode, and the
two flip-flops of a slice also share the clock enable and GSR. The
generator fails when a pair finds no site, and when a first stage has no
second stage.

In a placement generated from seed 2 of run 7d, 202 of the 405 pairs
were already in one tile. The first stage moved for 153 pairs, the second
stage for 46 and both for 4, so that 159 pairs share a slice and 246 share
a tile. Most moves are short (median 3 tiles), but 27 cross more than 10
tiles and the longest 58 (the age synchronizers of the supervisor). In
run 7e, pair nets within one tile took 0.31 to 0.99 ns. Adding the old
route between the stages to the route into each moved first stage gives at
most 3.8 ns (port 3's receive counter toggles), against a crossing bound
of 8.0 ns.

That placement was applied in one run of nextpnr without routing (static
placer, seed 2, ``--no-route``). The pre-place script bound every fixed
cell and found every slice legal, and the check reported ``PASS: 4949
fixed cells, 0 moved, 0 missing; 14448 confined cells, 0 outside their
regions`` with every pair in one tile. It has not been routed.

Block RAM anchors
-----------------

The block RAMs of the context core are anchored by ``flow/floorplan.py``
from ``constraints/floorplan.txt``, which sets a ``BEL`` attribute on each
block RAM of a rule before nextpnr reads the netlist. Each hot-tier bank
takes 19 consecutive sites of row 22 or row 70, and the cold-tier store
takes 8 sites in the middle of row 46. The ends of the rows stay free for
the packet buffers, which the shell placement fixes.

Current placement
-----------------

``constraints/shell_placement.txt`` was generated from seed 2 of
``make pnr`` on commit 9a5148f, in which every clock met its target and
hold (run 7d of ``runs/pnr``). No constraint beyond the block RAM anchors
applied to that run. Its first line names the commit and the seed. It
was written before the generator placed synchronizer pairs. About half of
its pairs have their stages in different tiles, and 37 to 40 of their nets
are longer than 1.0 ns on the four seeds of run 7e, so every seed fails the
synchronizer check (clock and reset plan). A placement written from the
same seed by the current generator has not yet been routed.

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
   * - Flip-flops fixed alone
     - 2,720
   * - Flip-flops fixed with their LUT
     - 1,916
   * - Block RAMs fixed (packet buffers and statistics)
     - 44
   * - I/O cells, I/O logic, global buffers and PLL fixed
     - 236
   * - Flip-flops in carry or wide-LUT macros, confined
     - 843
   * - Other confined cells (11 regions)
     - 14,448

.. list-table:: Regions (tiles)
   :header-rows: 1

   * - Region
     - X
     - Y
   * - ``port0``, ``port1``
     - 0 to 96, 0 to 107
     - 29 to 89, 20 to 88
   * - ``port2``, ``port3``
     - 46 to 126, 7 to 126
     - 19 to 88, 12 to 86
   * - ``sdram``
     - 27 to 92
     - 0 to 21
   * - ``host``
     - 0 to 123
     - 28 to 95
   * - ``supervisor``
     - 30 to 126
     - 57 to 95
   * - ``parser0``, ``parser1``
     - 58 to 101, 60 to 109
     - 27 to 58, 19 to 55
   * - ``parser2``, ``parser3``
     - 74 to 126, 76 to 126
     - 30 to 62, 19 to 54

Each port's MAC, packet buffer and egress sit beside its pins, but its
request and verdict FIFOs reach towards the context core, so the port
regions span most of the width of the die and confine little. The regions
hold the units where they met timing. The parsers sit beside their input
registers and request FIFOs, which for ports 0 and 1 means the middle of the
die, 58 to 109 columns from their pins. A locking run with each parser in
the 40 columns beside its pins (``--parsers-beside-pins``, run 7c) left the
request FIFOs' write sides near the context core, so each FIFO's write
accept crossed the die twice in one receive-clock cycle and port 0 missed
its receive clock by 0.4 to 0.6 ns, and the context clock lost 10 MHz
(review row R37). A parser beside its pins needs its request FIFO's write
side there too, which no locking run has tried.

To lock a new run, its routed design is given to the generator together
with the synthesized netlist, which must hold every fixed cell:

.. code-block:: sh

   python3 flow/shell_lock.py build/pnr/firewall.seed2.routed.json COMMIT 2 \
       constraints/shell_placement.txt --netlist build/synth/firewall.json

Checks
------

``make pnr`` runs ``flow/placement_check.py`` on every seed. It prints one
line for each seed and fails the seed when a fixed cell is missing or not at
its site, or when a confined cell lies outside its region. A LUT that
feeds a fixed flip-flop is held in that flip-flop's slice and is not
checked against a region. CI checks that the synthesized netlist holds
every fixed cell (``flow/placement_check.py --netlist``), so a renamed shell
cell is found before place and route. ``scripts/test_placement_check.sh``
shows the check pass on a placement as locked and fail on a moved
flip-flop, a LUT outside its region, a missing block RAM, a renamed cell
in the netlist and an unreadable placement file, and the generator fail
on a shell cell without a site, on a unit without cells and on a
synchronizer stage without a second stage. It also shows the generator
bring a split synchronizer into one slice, by moving the first stage and,
when the second stage's tile holds another clock, the second.
``scripts/test_pre_route.sh`` moves a confined LUT out of its region after
placement and shows the placement check fail without the repair and pass
with it.

CI also compares the shell unit netlists of both images and of a synthesis
with a changed context core (``flow/unit_compare.py``), which fails when a
fixed name holds another cell. The name check alone did not see that
(review row R50).

Before the first routed run with the lock, the placement of commit 2658dae
was applied in two placement runs without routing (static placer, seeds 2
and 3), and both reported ``PASS: 4907 fixed cells, 0 moved, 0 missing;
14954 confined cells, 0 outside their regions``. The routed runs with the
current placement are in ``runs/pnr`` (attempt 7).

The placement picture of the committed seed of every recorded run is kept
in ``runs/pnr/`` as ``IMAGE-COMMIT-seedN-placement.png``, drawn by
``flow/placement_png.py``. The current shell placement comes from the
locking run 13a (commit f62a483, seed 4), made after the QSPI front end and
the supervisor changed. A locking run places the shell freely from
``constraints/locking_placeholder.txt`` (one region of the whole device
and one fixed pad) and leaves the synchronizer nets to the router
(``SYNC_ROUTE=off``), since their stages are only put side by side when the
placement is written. Both images place on it:

.. figure:: ../runs/pnr/firewall-9b15f72-seed3-placement.png

   Firewall image, run 13d, seed 3.

.. figure:: ../runs/pnr/meter-c0c46dd-seed3-placement.png

   Meter image on the same shell placement, run 13e, seed 3.

