Floorplan
=========

The die is split into two fixed regions, each one rectangle. The core
region is a band across the full width of the upper third of the die and
holds the lanes, masks, ordering and merge of the variant core. The shell
region is every logic tile below it and holds everything else. The shell
is placed once, in the run of variant A on the committed seed, and variant
B is placed with every shell cell locked to the site it has there, so only
the contents of the core region differ between the two images. In B each
searched stream's part of the core keeps to a fifth of the band, and in
both variants the shell's window registers of each stream keep to the
shell columns of that stream's fifth (section Cell assignment). ``flow/floorplan.py`` sets up the regions and the lock.
nextpnr runs it before placement (``--pre-place``), and
``flow/placement_png.py`` draws the core region over the placement
pictures.

Device grid
-----------

Coordinates are nextpnr tile coordinates of the LFE5U-85F, read from its
chip database: x runs from 0 on the left to 126 on the right, and y from 0
at the top to 95 at the bottom. Logic tiles fill x 2 to 124 and y 2 to 93,
except the three DSP rows (y 10, 34 and 58) and the four block RAM rows
(y 22, 46, 70 and 82, 52 DP16KD sites each). Every logic tile holds eight
LUTs and eight flip-flops, so the device has 10,455 logic tiles. The PHY
banks lie on the left edge (bank 7 above bank 6) and on the right edge
(bank 2 above bank 3), and the TTC banks along the top.

Regions
-------

The fill figures are the packed TRELLIS_COMB and TRELLIS_FF cells of each
region over its LUT and flip-flop sites, as the floorplan script printed
them into ``nextpnr.out`` of A seed 1 and of B's core placement of seed 1
in ``make full`` of commit 121fe78, release 1.1 (run record "make full for
release 1.1"). The shell is the same netlist in both variants.

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 8 12 12 12 12

   * - Region
     - Tiles (x, y)
     - Logic tiles
     - EBR sites
     - LUT fill A
     - LUT fill B
     - FF fill A
     - FF fill B
   * - core
     - x 2 to 124, y 2 to 45
     - 5,043
     - in row 22
     - 14.3 %
     - 44.1 %
     - 37.0 %
     - 50.9 %
   * - shell
     - x 2 to 124, y 46 to 93
     - 5,412
     - in rows 46, 70 and 82
     - 76.1 %
     - 76.1 %
     - 55.6 %
     - 55.6 %

The core region was first sized from variant B, whose core needs 19,433
LUTs out of context. At a fill of 80 % that calls for 24,291 LUT sites, and
the first region spanned the 44 logic rows between the block RAM rows at
y 22 and y 70 and was 70 tiles wide (x 26 to 95), which gave 3,080 tiles or
24,640 LUTs and a B fill of 78.9 %. The table above gives its fill. B did
not route in it: router2 stood at about 13,000 overused wires at its tenth
iteration, against 1,837 for the same netlist without a floorplan, and A
lost 10.6 MHz on core_clk, because the placer spread shell units along the
ring around the core (``runs/floorplan.md``, review rows D15 and D16).

A second region in the middle of the die, x 18 to 106 on the same rows
(3,916 tiles, about 60 % fill for B), left the shell a thinner ring, and HeAP's
legaliser slowed down from one iteration to the next (175, 371 and 799 s
for its first three iterations of A seed 3, against 146, 62 and 54 s in
the first region), so it was stopped (``runs/full_first.md``).

A third region at the bottom of the die, x 20 to 106 and y 47 to 93
(3,828 tiles, 60.3 % LUT fill for B), left the shell every tile around it.
HeAP did not finish its first iteration on three of four seeds of A
(``runs/full_first.md``). A region that is not a rectangle has the whole
die as its bounding box, and HeAP clamps a cell's solved position to that
box and lets its legaliser search up to half of it, so shell cells that
the spreader pushed into the core rectangle were walked back over long
distances.

A band across the full width above the DSP row at y 34 (y 2 to 33,
3,690 tiles) made both regions rectangles. HeAP then finished on every
seed of A, but router2 began at 53,000 to 65,000 overused wires and
converged on one seed only before the runs ended (``runs/full_band.md``).
The shell filled 62.3 % of its flip-flops there, because it held four
copies of the 3,107-bit wide configuration (the committed image, the
staged copy, the delayed copy and the active copy), against a B core at
62.6 % of its LUTs and 39.4 % of its flip-flops.

The configuration now travels into the core word by word and the shell
keeps no copy of it in parallel form (section Boundary registers), which
takes about 6,500 flip-flops out of the shell. The band then reached down
to y 40 (4,428 tiles or 35,424 LUTs), where B's core and the shell filled
50.2 and 58.7 % of their LUTs, but B routed on one to three of four seeds
of each netlist, and a change of a few shell cells moved it from three
seeds to one. The band now reaches down to y 45 (x 2 to 124, y 2 to 45,
5,043 tiles or 40,344 LUTs), where B routed on all four seeds, against
three of four with the band to y 44 (``runs/b_band.md``). The shell
gave up the five rows and filled 65.4 % of its LUTs. A band
to y 44 had not helped B to route on an older netlist, before the masks'
stream parts and the stripes (``runs/full_serial.md``).

The late-primitive spy adds about 4,300 LUTs to the shell, which then
fills 75.4 % of its LUTs. B locked to A's shell routed on seeds 1 and 4
of commit d0ceeef with the band to y 45, and with the band to y 43 (shell
at 72.1 %) it routed on the same two seeds and stalled on seed 2, so the
boundary stays at y 45/46. Where B stalls, the overuse lies in the band,
in the stripes of streams 2 and 3, and the core placement run has packed
B's core against the boundary (more than 1,550 logic tiles with seven or
eight core LUTs, against at most 1,450 in the runs that routed or came
down to a few hundred overused wires). Which seeds pack changes with small
changes of the shell, as it did before the spy (run record "B with the
spy shell").

Both regions are rectangles, the two cover every logic tile and share
none. The core has the 52 DP16KD sites of the block RAM row at y 22, where
it keeps the ordering payload (8 block RAMs in A, 20 in B), and the DSP row
at y 34, which no core uses. The shell has the 156 block RAM sites of the
three lower rows for the 110 it uses. The band covers the
receive and transmit pins of port 1 (left edge, y 11 to 17 and 44), every
receive and transmit pin of ports 0 and 6 (y 20 to 44, both edges) and the
TTC pins on the top edge, so
the shell logic behind those pins lies below the band and reaches them
across it (pin rows from the pin constraints and the chip database).

Cell assignment
---------------

A fabric cell (TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW or DP16KD) whose name
begins with ``u_core.`` is constrained to the core region, and every other
fabric cell to the shell region. The packer's carry feed cells take the
side of the chain they feed (section Shell lock). The script checks that
every carry chain and distributed RAM, which the placer moves as one, lies
wholly on one side, and prints a digest of the assignment, so two runs can
be compared at a glance. I/O cells, IOLOGIC, PLLs and global buffers are
placed by the pin constraints and the clock rules of nextpnr.

In B, the core cells of one searched stream are held in one of five
stripes of the band, all of y 2 to 45: x 2 to 25, 26 to 50, 51 to 74, 75
to 99 and 100 to 124 for streams 0 to 4. A stream's cells are its four
lanes (``u_core.reference_stream[r].searched_stream[j]``), the masks' part
for that stream (``u_core.u_masks.stream_part[j]``), the configuration
copies of that stream's conditions (``require_st[j]``, ``forbid_st[j]`` and
groups 6 + 4j to 9 + 4j of ``u_core.u_config``) and the stream's window
registers (``window_q``, ``window_d1``, ``window_d2`` and ``half_window``,
whose cell names carry no stream, so the script takes it from the bit
index of the register's output net). The rest of the core, the ordering
buffer, the merge, the masks' combination and the other configuration
groups, stays free within the band, and a group of cells of more than one
stream too. Left free, the window registers of all five streams lay beside
the stores in the middle of the band and reached the lanes of the outer
stripes across it. A stripe of its own for the free cells, with narrower
stream stripes, or rows of their own below the stripes, stopped HeAP in
its first iteration (``runs/b_band.md``).

The shell side of the window bits, the 150 window registers of each
stream's store (nets ``window[150j]`` to ``window[150j + 149]``), keeps to
a region with the columns of stream j's stripe and the full height of the
shell, in both variants (``SHELL_WINDOWS`` in the Makefile). A's shell
placement then leaves them above the lanes of B that read them. Regions of
the shell rows 47 to 57 alone stopped HeAP in its first iteration
(``runs/shell_in_a.md``). Each stripe holds
2,694 to 2,702 LUTs and 3,214 flip-flops of B at commit 24089f7, 32.9 to
34.3 % of its LUTs. Without stripes HeAP packed the masks' selections of
all five streams into one block and router2 stalled on some seeds in the
core's own nets (review row D16); with them B placed and routed without a
lock routed on all four seeds (``runs/full_closure.md``). A's core keeps
the whole band without stripes. Rows above the first DSP row given to the
ordering buffer, merge and mask combination of B (x 2 to 124, y 2 to 9)
made router2's overuse worse, 3,960 to 4,717 overused wires at iteration
22 to 24 on three of four seeds, and were not kept.

Regions for single shell units were tried and are not used. With each port
beside its bank, the stores along the block RAM rows and the control block,
scalers, trigger path and TTC logic in rectangles of their own, HeAP did
not finish its first iteration. Its spreading ignores regions, and its
legaliser searches for a site no farther from a cell than half the
bounding box of the cell's region, so a cell spread out of a narrow region
is never placed (``runs/floorplan.md``).

Boundary registers
------------------

Every signal between the shell and the core leaves a flip-flop on one side
and enters only flip-flops on the other, so that the locked shell sets no
combinational path of the core and a path across the boundary is a single
route between two registers. The configuration enters the core as one
32-bit word at a time with its index, and a swap pulse from the time base
(interface, section Configuration commit). The core registers both at the
boundary, and again once for each group of eight words, before it writes
its incoming copy and swaps it into the staged copy that its stages load
at an SOB. The horizon, offsets and grace time are held in the time base,
beside the stores and the sweep that use them. The joined netlists carry
1,034 crossing bits in A and 1,133 in B.

``flow/boundary_check.py`` reads each joined netlist and fails on any bit
that crosses the boundary without a flip-flop at both ends. Clock outputs
of the PLLs and nets that reach only clock inputs are left out, and a
top-level input straight into the core fails. ``make synth`` and the pack
step of CI run it for both variants.

Shell lock
----------

``make full`` places and routes A on its committed seed in the regions
(``SHELL_VARIANT`` and ``COMMITTED_SEED_A`` in the Makefile; seed 2). A's
committed seed is the run that places the shell, so that the committed
builds of the two variants share it; B's committed seed is its own
(``COMMITTED_SEED_B``, seed 1). With the shell of A seed 1 of c6f6ecd, B
seed 1 came within 8 overused wires and churned under the rip-up, and with
that of A seed 2 the same core placement met every clock
(``runs/b_congestion.md``).
``flow/shell_lock.py extract`` then writes the site of every shell cell of
the routed netlist into ``shell_placement.json`` in that run's folder, and
it refuses a shell cell inside the core region. When B is placed, the
floorplan script reads that file (``L0TP_SHELL_PLACEMENT``) and sets the
BEL attribute of every shell cell. HeAP binds such cells with user strength
before it starts, and neither HeAP nor the annealing refinement moves them.
B's core cells are confined to the core region and its stripes. The shell
placement is rebuilt by the flow and never committed. B's run folders are
named after A's, so a new A placement makes new B runs. A's other seeds are
placed and routed as a whole, like its committed seed.

B's core is placed before that, in a run of the whole of B in the regions
without the lock, with the same settings and seed (``make core-place``,
nextpnr ``--no-route``). ``flow/shell_lock.py extract-core`` writes the site
of every core cell of that run into ``core_placement.json`` and refuses a
core cell outside the core region, and the floorplan script locks the core
cells to those sites (``L0TP_CORE_PLACEMENT``) in the run that locks the
shell. That run therefore places nothing and routes B with A's shell and
the core both fixed. With only the shell locked, HeAP ended its main loop
after four iterations, because the locked shell's own wire length held its
solved length above 80 % of the legal one, and it packed the core against
the boundary (``runs/full_stripes.md``). B's core placements do not depend
on A, so ``make full`` runs them beside A's seeds.

A core placement can still come out congested, depending on the seed and
on small changes of the shell. Up to release 1.2 the flow counted the
logic tiles holding seven or eight core LUTs (``flow/core_packing.py``),
but a placement of 1,424 such tiles stalled router2 while ones of 1,413
and 1,437 routed or came close, so the count alone does not tell them
apart. The stalled runs are congested in a dense block of the masks'
stream parts and lanes in one stripe of the band.
``flow/core_congestion.py`` therefore estimates the routing demand of the
placement: each net of 2 to 40 pins spreads its half-perimeter length
evenly over its bounding box (RUDY), and the figure is the 99th percentile
over the core band's logic tiles. Every core placement of the recorded
runs at 111.0 or less routed or came within 8 overused wires, and every
one at 114.7 or more stalled (``runs/b_congestion.md``).
``flow/core_place.sh`` sets a placement over 113.0 aside and places again
with the seed plus 10, up to plus 50, and keeps the first placement within
the limit, or the least congested with a plain message. Each attempt stays
in its own folder (``attempt-N``) with its log, placed netlist, figure and
full-tile count, and ``attempt.txt`` names the one taken. The run of B
itself keeps its seed.

A placed the shell in two earlier attempts, and B locked to it did not
meet its clocks on enough seeds. The core placed without the lock meets its
own shell, not the other variant's. In e795b4a B's locked runs routed on
three of four seeds and missed the receive clocks and local_clk; in
e5ae4ec they routed on none, while B placed and routed whole routed on all
four seeds. Over B's own placement of seed 2 of e5ae4ec, A's shell had
10 % more half-perimeter wire length in the shell's nets (212,943 against
192,682 tile steps) and 82 % more in the nets that cross the boundary
(39,095 against 21,482), and router2 used about 1,000,000 wires against
about 900,000 for B placed whole (``runs/full_closure.md``). From e5ae4ec
to 775d6c7 B therefore placed the shell and A, a third of B's core, was
locked to it. The third attempt keeps the window registers of the shell
in their streams' columns and routes with router2's timing-driven rip-up,
and B locked to A's shell met every clock on all four seeds of 775d6c7
(``runs/shell_in_a.md``). Earlier attempts at placing B's core against
A's boundary failed: the shell's 1,139 boundary flip-flops locked to A's
sites packed the core against the boundary again and router2 stalled near
7,500 overused wires, the same flip-flops kept movable within two tiles of
A's sites, one region each, held HeAP's first legalisation for more than
15 minutes (``runs/full_stripes.md``), and the static placer with A's shell
locked and B's core free stalled near 1,400 to 2,300 overused wires.

The packer's two constant drivers, ``$PACKER_GND`` and ``$PACKER_VCC``, are
each paired with the first flip-flop whose data is that constant, through
the flip-flop's DI input, so driver and flip-flop share a slice. Which
flip-flop that is changes with the netlist: in A both partners are shell
flip-flops, while with the record marker copy in the shell B paired ground
with a core flip-flop. With the driver kept in the shell region that pair
fitted in no region, and HeAP's strict legaliser searched for a site
forever, which is why small shell changes used to stop B's core
placement. The floorplan script therefore puts a constant driver in the
region of its paired flip-flop, and in the locked variant's run, where the
drivers take the sites of the run that placed the shell, a core flip-flop
paired with one of them takes the constant through M instead, as ``flow/shell_pairing.py`` does for the
shell's flip-flops (``runs/full_closure.md``).

The packer gives every carry chain that needs a feed-in or feed-out cell a
new cell named ``$nextpnr_CCU2C_<n>``, counted over the whole design, so a
shell chain gets another number in B than in A. The scripts name such a
cell after the chain cell that it feeds, or that feeds it, which keeps its
synthesis name. Every other shell cell has the same name in both variants.

The packer also pairs a flip-flop with the LUT that drives it, so that the
flip-flop takes its data straight from the LUT output (input DI, select 1),
but only the first of the LUT's flip-flops that it meets, and that order
changes with the core. A flip-flop that the locked run pairs and the
placing run did not would be locked away from its LUT, and router2 cannot
reach DI from anywhere else. The first locked run, of B at the time, failed
in this way (``Failed to route arc 26.0 of net 'u_timebase.sob_take'``).
The shell placement file therefore also records the select of every shell
flip-flop, and ``flow/shell_pairing.py``, run after the floorplan script
for the locked variant only, moves each flip-flop whose pairing differs to
the input that the placing run used (104 flip-flops in the runs of
``runs/floorplan.md``, 1,714 in A's runs with B's shell of e5ae4ec).

``flow/shell_lock.py compare`` reads the routed netlist of A's committed
seed and each of B's, and
fails on a shell cell whose site differs, a shell flip-flop whose data
input differs, a shell cell missing from either netlist, or a shell cell
without a site.

What is identical
-----------------

The shell comparison checks, for every B run, the following against A's
committed seed:

- the site of every shell cell, which includes every I/O buffer, every
  IOLOGIC cell with its DDR register and input delay, the two PLLs, the
  global clock buffers, every DP16KD of the shell and every LUT and
  flip-flop of the shell,
- the data input of every shell flip-flop.

The flow does not fix, and no run has compared:

- the routing of shell nets. nextpnr routes each image whole, so a shell
  net can take other wires where it passes the core region or meets
  congestion there,
- the LUT input order of shell LUTs, which the router may permute,
- the global clock trees, which also reach the sinks in the core region.
  The routed netlist does not record the routes of core_clk and local_clk,
  so they cannot be compared from it. The trees of the seven receive
  clocks and of ttc_clk can (``flow/shell_lock.py compare
  --shell-routing``, which counts without a verdict): in the ``make full``
  run of commit cbc5c9c they were identical, pip for pip, in A seed 1 and
  B seed 1 (1,178 pips for port 0, 561 for ttc_clk, none in one netlist
  only), and 30,958 of 56,015 shell nets were routed alike
  (``runs/full_stripes.md``).

Timing
------

In the ``make full`` run of commit 24089f7, with the shell placed in B's
run of seed 1, A and B routed on all four seeds with hold met, A met every
clock on seeds 1 to 3 and B on seeds 1 and 3: core_clk 95.5 to 98.5 MHz,
local_clk 115.3 to 133.1 MHz, the slowest receive clock 118.2 to 161.4 MHz
and ttc_clk 82.0 to 91.8 MHz (``runs/b_band.md``). The misses, local_clk
on A seed 4 and B seeds 2 and 4 and port 6's receive clock on B seed 2,
are routes of 7 to 8 ns in the shell, which filled 65 % of its LUTs then. The
configuration used to cross into the band as parallel copies of 3,107 bits
and held 39 to 46 % of router2's overuse, and A did not route until it
moved word by word (``runs/full_band.md``, review row D18).

B's routing depends on the core's own wiring. The masks test each stream's
conditions beside that stream's lanes (``runs/full_stripes.md``), which
turned router2's stall near 15,000 overused wires into a routed design;
the ordering payload in block RAM with a copy of each lane result per four
masks (``runs/full_payload.md``) brought B to routing on two or three of
four seeds, and the stream stripes to four of four when B was placed
whole on the shell of 34af078. More logic in the core band cost seeds:
with the lane candidates registered a stage early
(1,261 more core LUTs) B routed whole on one seed of four of b39cc7f and
d94f5f7, and with the lane taken back on three of 44e8de0
(``runs/full_closure.md``, review row D16). On the netlist of 31d5d1b B
routed on one seed of four with the band to y 40; with the window
registers in their stripes and the band to y 45 it routed on all four
(``runs/b_band.md``).

Interfaces
----------

The timing at the RGMII pins is set by cells whose sites are fixed: the I/O
buffers, the input and output DDR registers in IOLOGIC with their input
delays, and the global buffers that carry each receive clock from its
PCLKT pin. Between a pin and its DDR register the router has a single pip
in the I/O tile (for example ``X0/Y41/0_0_JPADDID_PIO->0_0_PADDID_IOLOGIC``
for RXD0 of port 0), so it cannot choose another path. Each receive clock
and ttc_clk took the same global line in A seed 2 and B seed 1 (for example
``routing clock net $glbnet$phy_rxc[0]$TRELLIS_IO_IN using global 3`` in
both logs). In the ``make full`` run of commit cae84d9 the eight global clock
lines of A seed 1 and of B seed 1, which nextpnr routes before the rest of
the design, are identical as well, and in the run of commit cbc5c9c so
were the pips of every receive clock tree and of ttc_clk (section What is
identical). This is why a swap of the image needs no requalification of
the RGMII interfaces.

The TTC inputs and outputs are registered in fabric flip-flops, whose sites
are fixed, but the route from the pin to the flip-flop is made again for
each image (seven pips for TTC_SOB in A). Their budget in the clock and
reset plan (section Interface budgets) must be read from the
routed delay of each image until those routes are fixed as well, or the
registers move into IOLOGIC. MDIO, the PHY resets and interrupts and the
LEDs are static or sampled far inside their bit and need no budget.
