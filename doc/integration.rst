Cressida-PCL integration notes
==============================

Cressida-PCL goes into the gateway's top level as one hard block, ``pcl_top``.
It has a single supply (VDD and VSS at 1.2 V), two asynchronous clocks and
1,267 signal pins, all of them on its edges. The top connects the pins where
they sit, feeds the supply at the block's taps and routes nothing across the
block. These notes say what the top has to provide and what it gets. The
ports' behaviour and the register map are in the interface specification, and
the release note (Cressida-PCL releases) lists the views and where they
are. The one-slice derivative pcl-s1 goes in the same way, and the last
section says what differs for it.

The figures here come from run19, on which the whole sign-off passed, and
hold for run20, the layout of release 1.2: run20 was rebuilt with a flow that
extracts as sign-off does, and shares run19's floorplan, pins, grid and
placement up to the routed timing ECO. run20's own supply figures (the tap
currents, the drop and EM) are in its IR and EM views. The run record "run15 to run19: a supply grid under the EM
limit at the sustained peak" tells how its grid was reached; the record "run10
to run14: closure at the 5.6 mm2 outline and the sustained peak" tells how the
floorplan was. A figure that names run14 was taken on run14's layout or views
and was not taken again on run19: the test top of the timing models.

Release 1.6 (run26 for pcl, e22d for pcl-eco1, s1h for pcl-s1) keeps the
floorplan, the pins, the SRAM places and the port budgets, except that
``fab_rst_n`` now has the AHB-Lite budget of 6.25 ns. pcl's grid differs
from release 1.2's in the TopVia2 cuts next to the taps, the stacks beside
the north taps and more Via4 cuts at three SRAM hookups, and pcl-eco1's in
the Via4 cuts at one hookup (runs/ahb_repair_layouts.rst). Each level's own
supply figures and timing models are in its views.


The block at the top level
--------------------------

The abstract LEF closes every layer that the block uses, Metal1 to TopMetal2,
over the whole die, and leaves only the pins open at the edges. We chose this
over an abstract that closes only the block's own shapes, because there is
nothing on those layers that the top could share:

- TopMetal1 and TopMetal2 carry the block's supply grid over the whole core,
  with a 13 um TopMetal1 strap every 20 um (VDD and VSS in turn) and pairs
  of 10 um TopMetal2 straps every 60.48 um. The pairs on the edges are
  wider: on the north edge 30 um for VDD and 28.52 um for VSS, on the south
  edge 15.34 um for VDD and 30 um for VSS.
- Metal5 carries the frame-data bus over the macros, but the router used it
  across the whole die for other nets as well. Fewer than one Metal5 track in
  two hundred is untouched from the west edge to the east edge (counted below
  the pin table), and none of them is reserved.
- Metal1 to Metal4 hold the cells' wiring in the bands and channels, and the
  SRAMs block them over the macros.

A top-level wire over the block would also couple into the block's nets,
which neither the SPEF nor the timing models include. Nets of the top
therefore go around the block.

The frame-data bus is the block's own wiring between its own pins. The
288 bits enter on the west edge (``fd_in``, Metal3) and leave on the east edge
(``fd_out``, Metal3) at the same heights, and inside the block they are
registered twice and run on Metal5 over the macros (plan, section Frame-data
bus). The top lines up the west neighbour's bus with ``fd_in`` and the east
neighbour's with ``fd_out``, and keeps both within the 3.6 ns port budget.


Pins and supply
---------------

Every signal pin is a small shape on the die edge, on Metal2 on the north and
south edges and on Metal3 on the east and west edges. The abstract also gives
the antenna areas of each pin, so the top's antenna check sees the gates and
wires behind it.

The block has one supply. In sign-off, current enters at ten taps on
TopMetal2, five a rail, on the outermost strap pairs: three on the north edge
at a sixth, a half and five sixths of the width, and two on the south edge at
a third and two thirds. The static drop and the electromigration check of the
block were run with the supply at exactly these points, each tap carrying the
current in the table at 1.25 times the sustained peak, as the specification
asks. The drop is well inside its limit, and the electromigration check
passes, with little margin (the Cressida-PCL supply electromigration report).

The abstract's VDD and VSS pins are these ten taps and nothing else. Each
tap is a port of its own on TopMetal2, a 10 um piece of the strap under the
tap, centred on the tap's x and as wide as the strap (the strap widths are in
the table of supply taps). TopMetal2 stays obstructed over the rest of the
block, and the top must connect the supply at all ten ports and at no other
point of the block's grid. The DEF still has the supply pins that the
grid generator wrote at the strap ends on the west and east edges. The top
must not use them, because sign-off never fed the block there. The views'
check holds the abstract's ports against the taps of the same build and
against the straps in the DEF.

Note that the ports lie inside the die with the obstruction all around them,
and on each edge the inner strap's taps sit behind the other net's outer
strap (VDD behind VSS on the north edge, VSS behind VDD on the south edge). A
TopMetal2 wire of the top can therefore not reach them from outside the
block, and how the top makes these ten connections is still open.

.. begin of the tables generated by scripts/pin_table.py

The tables of this section are generated by ``scripts/pin_table.py`` from the final DEF of run19 and the
sign-off's supply analysis of run19. Do not edit them by hand.

Pins
~~~~

The die is 2992.80 x 1870.26 um with its origin at the south-west corner. Each pin sits on the die edge, and
its position is that of its centre along the edge (x on the north and south edges, y on the east and west
edges). Pin shapes are 0.2 x 0.72 um on Metal2, 0.72 x 0.2 um on Metal3.

.. csv-table::
   :header: Edge, Pins, Count, Direction, Layer, Lowest bit (um), Highest bit (um), Pitch (um)
   :widths: 8, 30, 7, 9, 8, 10, 10, 9

   north, ``hdr_valid``, 1, input, Metal2, 32.88, 32.88
   north, ``hdr_ready``, 1, output, Metal2, 38.16, 38.16
   north, ``hdr_port[0]`` to ``[4]``, 5, input, Metal2, 43.92, 66.00, 5.52
   north, ``hdr_len[0]`` to ``[13]``, 14, input, Metal2, 71.28, 142.80, 5.50
   north, ``hdr_data[0]`` to ``[511]``, 512, input, Metal2, 148.56, 2959.92, 5.50
   east, ``fd_out[0]`` to ``[287]``, 288, output, Metal3, 62.79, 1707.51, 5.73
   south, ``vd_valid``, 1, output, Metal2, 841.20, 841.20
   south, ``vd_hit``, 1, output, Metal2, 851.28, 851.28
   south, ``vd_rule[0]`` to ``[11]``, 12, output, Metal2, 861.36, 971.28, 9.99
   south, ``vd_tag[0]`` to ``[7]``, 8, output, Metal2, 981.36, 1051.44, 10.01
   south, ``vd_action[0]`` to ``[1]``, 2, output, Metal2, 1061.52, 1071.60, 10.08
   south, ``vd_color[0]`` to ``[1]``, 2, output, Metal2, 1081.20, 1091.28, 10.08
   south, ``test_mode``, 1, input, Metal2, 1199.76, 1199.76
   south, ``scan_en``, 1, input, Metal2, 1206.96, 1206.96
   south, ``mbist_en``, 1, input, Metal2, 1214.16, 1214.16
   south, ``mbist_done``, 1, output, Metal2, 1220.88, 1220.88
   south, ``mbist_fail``, 1, output, Metal2, 1228.08, 1228.08
   south, ``scan_in[0]`` to ``[15]``, 16, input, Metal2, 1235.28, 1340.40, 7.01
   south, ``scan_out[0]`` to ``[15]``, 16, output, Metal2, 1347.60, 1452.72, 7.01
   south, ``pkt_rst_n``, 1, input, Metal2, 1476.24, 1476.24
   south, ``pkt_clk``, 1, input, Metal2, 1496.40, 1496.40
   south, ``fab_rst_n``, 1, input, Metal2, 1806.48, 1806.48
   south, ``fab_clk``, 1, input, Metal2, 1826.64, 1826.64
   south, ``ahb_hsel``, 1, input, Metal2, 1857.84, 1857.84
   south, ``ahb_haddr[0]`` to ``[16]``, 17, input, Metal2, 1861.20, 1914.00, 3.30
   south, ``ahb_htrans[0]`` to ``[1]``, 2, input, Metal2, 1917.36, 1920.72, 3.36
   south, ``ahb_hwrite``, 1, input, Metal2, 1924.08, 1924.08
   south, ``ahb_hsize[0]`` to ``[2]``, 3, input, Metal2, 1927.44, 1933.68, 3.12
   south, ``ahb_hwdata[0]`` to ``[31]``, 32, input, Metal2, 1937.04, 2039.28, 3.30
   south, ``ahb_hready``, 1, input, Metal2, 2042.64, 2042.64
   south, ``ahb_hreadyout``, 1, output, Metal2, 2046.00, 2046.00
   south, ``ahb_hrdata[0]`` to ``[31]``, 32, output, Metal2, 2049.36, 2151.60, 3.30
   south, ``ahb_hresp``, 1, output, Metal2, 2154.96, 2154.96
   west, ``fd_in[0]`` to ``[287]``, 288, input, Metal3, 62.79, 1707.51, 5.73

Every ``fd_out[i]`` lies at exactly the height of ``fd_in[i]``, for all 288 bits.

On Metal5 the signal nets have 2,752 mm of wire, 401 mm of it on the frame-data nets. 28 of the 4,453 Metal5
tracks are free across the whole width of the die.

Supply taps
~~~~~~~~~~~

.. csv-table::
   :header: Net, Edge, x (um), y (um), Layer, Strap width (um), Current at 1.25 x peak (mA)
   :widths: 7, 7, 10, 10, 10, 12, 16

   VDD, north, 498.80, 1825.74, TopMetal2, 30.00, 80.2
   VSS, north, 498.80, 1845.74, TopMetal2, 28.52, 69.0
   VDD, north, 1496.40, 1825.74, TopMetal2, 30.00, 69.2
   VSS, north, 1496.40, 1845.74, TopMetal2, 28.52, 66.0
   VDD, north, 2494.00, 1825.74, TopMetal2, 30.00, 82.9
   VSS, north, 2494.00, 1845.74, TopMetal2, 28.52, 69.5
   VDD, south, 997.60, 11.34, TopMetal2, 15.34, 59.6
   VSS, south, 997.60, 31.34, TopMetal2, 30.00, 73.6
   VDD, south, 1995.20, 11.34, TopMetal2, 15.34, 57.2
   VSS, south, 1995.20, 31.34, TopMetal2, 30.00, 70.8

The currents sum to 349.0 mA on VDD and 349.0 mA on VSS, the analysed peak power of 335.0 mW at 1.2 V times
1.25.

IR drop
~~~~~~~

.. csv-table::
   :header: Rail, Worst static drop at peak (mV), At 1.25 x peak (mV), Limit at 1.25 x peak (mV)
   :widths: 10, 30, 30, 30

   VDD, 4.84 (0.40%), 6.05 (0.50%), 24 (2%)
   VSS, 4.78 (0.40%), 5.98 (0.50%), 24 (2%)

.. end of the generated tables

To write the tables again from another layout, run::

   python3 scripts/pin_table.py --def build/pcl/final.def --taps build/pcl/supply_taps.txt \
       --ir build/signoff/pcl/ir --run run19 --update doc/integration.rst

The tap currents are those of sign-off's supply analysis at peak power, scaled
by 1.25. The analysis feeds each tap over a 10 um square of TopMetal2, which
on the wide north straps holds several grid nodes, so a tap's current is the
sum over every segment that leaves the nodes inside its square. The script
stops if the taps of a rail do not add up to the analysed power within 0.5%,
or if a tap lies in no source square of the analysis. Without ``--ir`` those
columns say that they are still to come.


Port budgets
------------

The block was closed against the budgets below, which give the time the top
may use outside the block. They count from the clock edge at the block's
registers, taken as the mean arrival of the block's clock tree, so an input
budget of 3.2 ns means that the input reaches the pin at most 3.2 ns after the
packet clock's edge has reached the block's registers. Hold was checked with
the minimum delay of every port at 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 14 32

   * - Ports
     - Clock
     - Input budget (ns)
     - Output budget (ns)
     - Note
   * - ``hdr_valid``, ``hdr_data``, ``hdr_port``, ``hdr_len``, ``hdr_ready``
     - ``pkt_clk``
     - 3.2
     - 3.2
     - from the parser
   * - ``vd_*``
     - ``pkt_clk``
     -
     - 4.0
     - to the queue manager
   * - ``fd_in``, ``fd_out``
     - ``pkt_clk``
     - 3.6
     - 3.6
     - frame-data bus
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``mbist_en``, ``scan_out``, ``mbist_done``, ``mbist_fail``
     - ``pkt_clk``
     - 3.2
     - 3.2
     - two fifths of the period
   * - ``ahb_*``
     - ``fab_clk``
     - 6.25
     - 6.25
     - half the fabric period
   * - ``fab_rst_n``
     - ``fab_clk``
     - 6.25
     -
     - the slave's HRESETn, an AHB-Lite input like the others
   * - ``pkt_rst_n``
     - none
     -
     -
     - asynchronous, see Resets

In scan shift every port has 10 ns of the tester's 50 ns period, against
either clock. For the top's own sign-off the timing models below replace
these budgets, since they give what the block needs at each port on the final
layout.


Clocks and resets
-----------------

``pkt_clk`` runs at 125 MHz and ``fab_clk`` at 80 MHz, and the block treats
them as asynchronous to each other. Inside the block they meet only in the
AHB handshake and the reset crossings, through two-flop synchronizers, and in
the request's data, which is held until the synchronized request has been
seen. The block's constraints carry the clock uncertainties in the table for
the sources' jitter, so a source with more jitter takes it out of the block's
setup margin (+0.013 ns at the slow corner on run19). In scan shift both
clocks come from the tester at 20 MHz, in phase, because chain 15 runs from
packet flops into fabric flops.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 18 38

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Mean insertion delay in the block, slow / typ / fast (run19)
   * - ``pkt_clk``
     - 8.0 ns
     - 0.25 ns
     - 0.05 ns
     - 2.16 / 1.40 / 0.96 ns
   * - ``fab_clk``
     - 12.5 ns
     - 0.4 ns
     - 0.05 ns
     - 0.82 / 0.51 / 0.34 ns

The insertion delays are sign-off's mean clock arrival at the block's
registers in the func mode, with the ``sg13g2_buf_4`` driver that the block's
constraints put on the clock ports.

The timing models carry the block's insertion delays as the clock pins'
minimum and maximum clock tree paths, so the top's tree can allow for them.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 26

   * - Reset
     - Assertion and release
     - Shortest low time
     - At nominal clocks
   * - ``pkt_rst_n``
     - asynchronous both ways, through a two-flop synchronizer, with
       ``pkt_clk`` running during reset
     - 8 ``pkt_clk`` and 4 ``fab_clk`` cycles, whichever is longer
     - 64 ns
   * - ``fab_rst_n``
     - asserted asynchronously, released in step with ``fab_clk`` (AHB
       HRESETn)
     - 4 ``fab_clk`` and 4 ``pkt_clk`` cycles, whichever is longer
     - 50 ns

The interface specification, section Resets, says what each reset clears and
why the lengths are what they are. The block bounds the wire from
``pkt_rst_n`` to its synchronizer to one packet period, and the top keeps its
part of that path inside the same bound (see Timing models).

Mode straps
~~~~~~~~~~~

``test_mode`` and ``scan_en`` are held low in functional operation and set
high only by the tester for scan shift, where ``test_mode`` also bypasses the
packet reset's synchronizer. ``mbist_en`` may change only while ``pkt_rst_n`` is low,
at least 5 ``pkt_clk`` cycles after its fall and 3 before its rise. The block
is timed with all three as constants, so the models have no arcs on them, and
the top holds them by case analysis too.


Timing models
-------------

There is one Liberty model per corner, slow (1.08 V, 125 C), typ (1.20 V,
25 C) and fast (1.32 V, -40 C), each of the func mode and each written in a
session of its own, because with several corners loaded the fast model takes
the slow clock-to-output and hides hold misses at the top. The models are
written from the routed layout with its extracted wires and without a driving
cell on the inputs, so that the top's own driver counts once.

Time the block with propagated clocks at the top. With ideal clocks, the
timers we tried (OpenSTA and the router's) take the block's clock tree path
away from each check on top of the check's own allowance for it, so the port
checks read about the block's insertion delay tighter than they are (2.09 ns
on ``hdr_valid`` at the slow corner, on the test top described below).

Path exceptions
~~~~~~~~~~~~~~~

``write_timing_model`` times every port path as a plain clocked check. It
leaves out the exceptions that end at a clock (``-to``), and its setup arcs
credit the block's clock tree even where a max delay ignores clock latency.
The func constraints have six exceptions. None is a multicycle path, and none
uses ``-through``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Exception
     - Port paths it reaches
     - In the model
   * - ``set_max_delay 8.0 -ignore_clock_latency -from fab_clk -to pkt_clk``
     - ``fab_rst_n`` into the first flop of the fabric-reset synchronizer
       (``u_regs.u_fab_reset_sync``), and ``scan_out[15]`` from the last
       fabric flop of chain 15
     - setup arc of ``fab_rst_n`` on ``pkt_clk`` from a model on ideal clocks
       (0.51, 0.32 and 0.21 ns at slow, typ and fast on run26), ``scan_out[15]`` kept
       as it is
   * - ``set_false_path -hold -from fab_clk -to pkt_clk``
     - the same two
     - hold arc of ``fab_rst_n`` on ``pkt_clk`` removed, ``scan_out[15]``
       kept as it is
   * - ``set_max_delay 8.0 -ignore_clock_latency -from pkt_rst_n``
     - ``pkt_rst_n`` into the first flop of ``pcl_reset_sync``
     - setup arc from the model on ideal clocks (0.83, 0.51 and 0.35 ns on run26)
   * - ``set_false_path -hold -from pkt_rst_n``
     - the same path
     - none left, since the model leaves it out by itself
   * - ``set_max_delay`` and ``set_false_path -hold`` from ``pkt_clk`` to
       ``fab_clk``
     - none
     -

Left as written, the model would check ``fab_rst_n`` against ``pkt_clk`` as
if the two clocks were related, which at the top gives edge pairs 0.5 ns
apart and a hold check that the block declares false, and the setup arc of
``pkt_rst_n`` would credit 2.38 ns of the block's tree at the slow corner,
which the max delay ignores. The flow therefore writes each model twice, on
propagated and on ideal clocks, and ``flow/model_exceptions.py`` takes the
arcs of paths under such a max delay from the second model and drops the arcs
of false paths. It lists what it did in the model's first lines, and it
refuses any exception that it cannot carry (``-through``, multicycle, rise or
fall forms), so a new one cannot pass unnoticed.

The arcs now hold the block's part of each path without its clock tree, and
the top must apply the same bounds to the whole path. With ``u_pcl`` as the
block's instance and the top's own clock and reset names::

   # fab_rst_n into the packet domain: 8 ns from the fabric clock, no hold check
   set_max_delay 8.0 -ignore_clock_latency -from [get_clocks FAB_CLK] \
       -through [get_pins u_pcl/fab_rst_n] -to [get_clocks PKT_CLK]
   set_false_path -hold -from [get_clocks FAB_CLK] -through [get_pins u_pcl/fab_rst_n] \
       -to [get_clocks PKT_CLK]

   # pkt_rst_n from the reset source to the synchronizer
   set_max_delay 8.0 -ignore_clock_latency -from [get_pins RESET_SOURCE] -to [get_pins u_pcl/pkt_rst_n]

   # mode straps in functional operation
   set_case_analysis 0 [get_pins {u_pcl/test_mode u_pcl/scan_en u_pcl/mbist_en}]

Do not declare the two clocks asynchronous with ``set_clock_groups`` for
these pins, because that cuts the ``fab_rst_n`` path out of timing altogether.
Where the top has to, it must check instead that ``fab_rst_n`` reaches the pin
at most 8.0 ns less the model's arc (7.49 ns at the slow corner on run26 with
a sharp edge at the pin) after the fabric clock's edge at its source, with
clock latency left out, and within its port budget of 6.25 ns, which binds
first.

We tried these lines on a small test top, with one fabric flop driving
``fab_rst_n``, a port driving ``pkt_rst_n`` and one packet flop driving
``hdr_valid``, in OpenSTA and in the router's timer on the slow model of
run14. Both end the ``fab_rst_n`` path at 8.0 - 0.96 ns and the
``pkt_rst_n`` path at 8.0 - 1.26 ns (the model's arcs at the slews of the
test top, the falling one for ``pkt_rst_n``), drop the hold check on the
packet clock and leave the fabric clock's check of ``fab_rst_n`` as it was.

``scan_out[15]`` is driven by a fabric flop. Its arc includes the fabric
tree's latency, which the max delay would ignore, so in func mode it reads
about 0.5 ns late at the slow corner (3.71 ns against 3.21 ns on ideal
clocks). That costs nothing, since ``scan_out`` carries data only in
shift, where both clocks come from the tester.

The models cover the func mode. In the mbist mode the ports keep the func
budgets, and in shift every port has 10 ns of the 50 ns period. For those two
modes the top times the block from the netlist, its SPEF and the mode's SDC.


Test
----

Scan
~~~~

The block has 16 scan chains, 10,456 flops in all. Fifteen hold packet-clock
flops only. Chain 15 holds packet flops first and the fabric-clock flops at
its end, behind the lockup latch ``scan_lockup`` (``sg13g2_dllrq_1``). The
latch is open while ``pkt_clk`` is low, so the first fabric flop takes the
last packet flop's value of the cycle before, and the two trees may differ by
up to half the shift period. The SRAMs are not in the chains, since the BIST covers them.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Flops each
     - Contents (run19, as in run14)
   * - 0, 2, 4, ..., 14
     - 653
     - packet-clock flops
   * - 1, 3, 5, ..., 13
     - 654
     - packet-clock flops
   * - 15
     - 654
     - 545 packet-clock flops, the lockup latch, 109 fabric-clock flops

Shift runs with ``test_mode`` and ``scan_en`` high at 20 MHz, so one load of
654 bits takes 32.7 us. ``scan_en`` also drives the test enable of every clock
gate. ``test_mode`` bypasses the packet reset's synchronizer, so ``pkt_rst_n``
resets the packet flops directly, as ``fab_rst_n`` always does for the
bus-facing flops. The tester therefore holds both ``fab_rst_n`` and
``pkt_rst_n`` high through scan shift (interface specification, section
Resets), and the shift constraints rely on it: they have no hold check from
``fab_rst_n`` to the packet clock. Shift was signed off with +0.075 ns of hold
slack at the fast corner (run19).

The order file handed off is ``pcl_top_scan.txt`` from the views, not the
stitch report of the build (``reports/scan_chains.txt``). The stitch report is
written before placement is finished and names only each chain's length, first
and last flop, while repair later put buffers, hold delay cells and inverter
pairs on the chains. The order file is traced on the final layout. Each line
gives the chain, the flop's position counted from ``scan_in``, the kind
(flop, lockup or the closing port), its clock, the number of inverters on the
way from the element before, and the instance name as the netlist writes it::

   0 1 flop pkt_clk 0 u_hdr_in.sweep_count[2]$_DFFE_PP0P_
   15 - lockup pkt_clk 0 scan_lockup
   15 - port - 0 scan_out[15]

On run14 every link has an even number of inverters, so no chain inverts, and
so on run19: release 1.1's order file has 10,473 links, none with an odd
number. The
views' check traces the chains again in the netlist and holds each chain's
ends against the stitch report.

Memory BIST
~~~~~~~~~~~

The March C- test runs on all 23 SRAMs in parallel after a packet-domain
reset with ``mbist_en`` high:

1. Hold ``pkt_rst_n`` low, with ``pkt_clk`` and ``fab_clk`` running.
2. At least 5 ``pkt_clk`` cycles after the fall, set ``mbist_en`` high.
3. At least 3 cycles later, release ``pkt_rst_n``.
4. Wait for ``mbist_done``, about 5,200 cycles (42 us at 125 MHz).
   ``hdr_ready`` stays low throughout.
5. Read the result on the pins or over AHB. It holds until the next
   packet-domain reset.
6. To return to functional operation, assert ``pkt_rst_n``, drop ``mbist_en``
   inside the same window as in step 2, release the reset and reload every
   table. BIST leaves the tables holding zeros and ``CTRL.ENABLE`` clear.

While BIST runs, register accesses over AHB are served, and table writes and
``SWITCH`` get ERROR.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Result
     - Where
     - Meaning
   * - done
     - ``mbist_done``, ``BIST_STATUS[0]`` (0x1F034)
     - the test has finished
   * - fail
     - ``mbist_fail``, ``BIST_STATUS[1]``
     - at least one memory failed
   * - failing memories
     - ``BIST_FAIL[22:0]`` (0x1F038)
     - one bit a memory: bits 0 to 9 for slice 0 and 10 to 19 for slice 1,
       each in the order level-1 table, level-2 table, then the low and high
       rule bank of lanes 0 to 3, and bits 20, 21 and 22 for the profile,
       committed and peak state tables

Both pins are low while ``mbist_en`` is low.


Registers
---------

Software reaches the block through the AHB-Lite slave on ``fab_clk``, with
17 address bits and 32-bit word transfers only. The tables fill
0x00000 to 0x15FFF and the registers sit from 0x1F000. The interface
specification gives the whole map in its sections Address map and Registers,
and how requests meet in its section Where requests meet.

YELLOW_COUNT at 0x4C, the count of yellow verdicts, exists on pcl-eco1
(releases 1.3, 1.4 and 1.6) only, and pcl and pcl-s1 answer a read of 0x4C with
ERROR. ID reads 0x50434C01 in every release, so it does not tell them apart. Software that
reads YELLOW_COUNT must know which release it runs on, or take an ERROR at
0x4C as a block without the register.


Open and not run
----------------

- Electromigration passes with little margin: at 1.25 times the sustained
  peak the worst supply element, a Via4 array on a south-row lane macro's
  VDD! bar, carries 0.986 of the limit on run26 (release 1.6; 0.997 on
  run20), and eight elements are over 0.9. The grid analysis joins a macro's pin shapes with no resistance,
  so the macros' hookup arrays are judged at an upper bound; a cell pin
  finger's current is bounded by its cell's own. A top that feeds the block
  at other points than the ten taps, or at a higher peak, needs the check
  again. The Cressida-PCL supply electromigration report gives the places.
- Density was not checked, because the block is not filled. Its abstract
  closes every layer, so the top's fill will not reach inside it either.
- The kit's extra DRC rules are left out of sign-off, as at any release of
  over 10,000 cells. Run on their own over run14 (51 minutes), every extra
  deck, latch-up included, ended clean except one marker, Slt.c.TM2 on the
  34.48 um north VDD tap strap (TopMetal2 may be at most 30 um wide without
  slits). The tap straps are now 30 um at most.
  Run on their own over run19 (42 minutes), every deck, the extra ones
  included, ended with no marker.
- The supply can reach the block only at the ten taps, and only from above,
  through pads or bumps on TopMetal2. The taps lie inside the die behind the
  TopMetal2 obstruction, so no TopMetal2 wire of the top can reach them, and
  how the top makes these connections is open.
- The constraints set no limit on clock slew, so the clock tree is held only
  to the Liberty's maximum transition.
- Scan capture (``test_mode`` high with ``scan_en`` low) was not timed as a
  mode of its own, and no test patterns were generated. Only shift was
  simulated, through every chain.
- The timing models are of the func mode only.


The one-slice derivative pcl-s1
-------------------------------

pcl-s1 is the same block with one search slice instead of two, for a switch
that needs at most 2,048 rules. It is built from the same RTL with
``PCL_NUM_SLICES=1``, holds 13 SRAMs instead of 23 and sits on a smaller
die. Its ports, clocks, resets, mode straps, port budgets and constraints are
pcl's, and so is the way the top connects it, so every section above holds
for pcl-s1 except where this one says otherwise. Its views are written by
``make views BLOCK=pcl-s1`` and pass the same checks as pcl's, and they keep
pcl's file names and module name. The first line of each view names the run
it came from.

The tables below are of run s1h, the layout of release 1.6, written from its
views and its whole sign-off (Cressida-PCL releases, Release 1.6).

What the top does differently
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The abstract, netlist, parasitics and timing models of pcl-s1 replace
  pcl's. Both levels define a macro and a module ``pcl_top``, so a chip
  holds one of them, or renames one in every view.
- The die is smaller and every pin has moved along its edge. The pins keep
  pcl's sides, order, layers and shapes, and ``fd_out[i]`` still lies at the
  height of ``fd_in[i]``. The header and frame-data pins stand closer
  together than in pcl (the pitches are in the pin table), which leaves the
  top less room for the wires to them.
- The supply is fed at ten taps on TopMetal2, five a rail, as in pcl, and
  the abstract's supply ports are these taps. The north taps stand at a
  sixth, a half and five sixths of the width. The south taps do not stand at
  a third and two thirds: each stands at the seam of the lane row nearest to
  that point, where two rule banks meet back to back, because a bank's pin
  edge next to a tap took too much of its current. The top connects the
  supply at the ten ports and nowhere else, and how it reaches them is open
  as for pcl.
- The clock tree is shorter, so the timing models carry lower insertion
  delays (table below), and the top's tree must allow for pcl-s1's figures.
  The path exceptions and the top's lines for them (section Timing models)
  are the same. The arc figures quoted there are pcl's, and pcl-s1's stand
  in the first lines of its own models.
- Scan keeps the 16 chains and the lockup latch ahead of the fabric flops in
  chain 15, with fewer flops a chain, so a load is shorter.
- BIST runs the same steps on 13 memories. Bits 10 to 19 of BIST_FAIL have
  no memory and read 0.
- Software sees one slice. CONFIG reads 1, and ROOT1, ROOT1_LIVE, SPLIT,
  SPLIT_LIVE and writes to slice 1's table addresses get ERROR (interface
  specification, section Registers). pcl-s1 is built from the RTL without
  the functional ECO, so YELLOW_COUNT at 0x4C gets ERROR, as on pcl.

.. begin of the pcl-s1 tables generated by scripts/pin_table.py

The tables of this section are generated by ``scripts/pin_table.py`` from the final DEF of s1h, the sign-off's
supply analysis of s1h, the scan order file of s1h's views and the sign-off report of s1h. Do not edit them by
hand.

Pins of pcl-s1
~~~~~~~~~~~~~~

The die is 2316.96 x 1447.74 um with its origin at the south-west corner. Each pin sits on the die edge, and
its position is that of its centre along the edge (x on the north and south edges, y on the east and west
edges). Pin shapes are 0.2 x 0.72 um on Metal2, 0.72 x 0.2 um on Metal3.

.. csv-table::
   :header: Edge, Pins, Count, Direction, Layer, Lowest bit (um), Highest bit (um), Pitch (um)
   :widths: 8, 30, 7, 9, 8, 10, 10, 9

   north, ``hdr_valid``, 1, input, Metal2, 32.40, 32.40
   north, ``hdr_ready``, 1, output, Metal2, 36.24, 36.24
   north, ``hdr_port[0]`` to ``[4]``, 5, input, Metal2, 40.56, 57.84, 4.32
   north, ``hdr_len[0]`` to ``[13]``, 14, input, Metal2, 61.68, 116.88, 4.25
   north, ``hdr_data[0]`` to ``[511]``, 512, input, Metal2, 121.20, 2284.56, 4.23
   east, ``fd_out[0]`` to ``[287]``, 288, output, Metal3, 61.11, 803.25, 2.59
   south, ``vd_valid``, 1, output, Metal2, 503.28, 503.28
   south, ``vd_hit``, 1, output, Metal2, 513.36, 513.36
   south, ``vd_rule[0]`` to ``[11]``, 12, output, Metal2, 523.44, 633.36, 9.99
   south, ``vd_tag[0]`` to ``[7]``, 8, output, Metal2, 643.44, 713.52, 10.01
   south, ``vd_action[0]`` to ``[1]``, 2, output, Metal2, 723.60, 733.68, 10.08
   south, ``vd_color[0]`` to ``[1]``, 2, output, Metal2, 743.28, 753.36, 10.08
   south, ``test_mode``, 1, input, Metal2, 861.84, 861.84
   south, ``scan_en``, 1, input, Metal2, 869.04, 869.04
   south, ``mbist_en``, 1, input, Metal2, 876.24, 876.24
   south, ``mbist_done``, 1, output, Metal2, 882.96, 882.96
   south, ``mbist_fail``, 1, output, Metal2, 890.16, 890.16
   south, ``scan_in[0]`` to ``[15]``, 16, input, Metal2, 897.36, 1002.48, 7.01
   south, ``scan_out[0]`` to ``[15]``, 16, output, Metal2, 1009.68, 1114.80, 7.01
   south, ``pkt_rst_n``, 1, input, Metal2, 1138.32, 1138.32
   south, ``pkt_clk``, 1, input, Metal2, 1158.48, 1158.48
   south, ``fab_rst_n``, 1, input, Metal2, 1468.56, 1468.56
   south, ``fab_clk``, 1, input, Metal2, 1488.72, 1488.72
   south, ``ahb_hsel``, 1, input, Metal2, 1519.92, 1519.92
   south, ``ahb_haddr[0]`` to ``[16]``, 17, input, Metal2, 1523.28, 1576.08, 3.30
   south, ``ahb_htrans[0]`` to ``[1]``, 2, input, Metal2, 1579.44, 1582.80, 3.36
   south, ``ahb_hwrite``, 1, input, Metal2, 1586.16, 1586.16
   south, ``ahb_hsize[0]`` to ``[2]``, 3, input, Metal2, 1589.52, 1595.76, 3.12
   south, ``ahb_hwdata[0]`` to ``[31]``, 32, input, Metal2, 1599.12, 1701.36, 3.30
   south, ``ahb_hready``, 1, input, Metal2, 1704.72, 1704.72
   south, ``ahb_hreadyout``, 1, output, Metal2, 1708.08, 1708.08
   south, ``ahb_hrdata[0]`` to ``[31]``, 32, output, Metal2, 1711.44, 1813.68, 3.30
   south, ``ahb_hresp``, 1, output, Metal2, 1817.04, 1817.04
   west, ``fd_in[0]`` to ``[287]``, 288, input, Metal3, 61.11, 803.25, 2.59

Every ``fd_out[i]`` lies at exactly the height of ``fd_in[i]``, for all 288 bits.

On Metal5 the signal nets have 1,701 mm of wire, 308 mm of it on the frame-data nets. 75 of the 3,447 Metal5
tracks are free across the whole width of the die.

Supply taps of pcl-s1
~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: Net, Edge, x (um), y (um), Layer, Strap width (um), Current at 1.25 x peak (mA)
   :widths: 7, 7, 10, 10, 10, 12, 16

   VDD, north, 386.16, 1406.29, TopMetal2, 30.00, 39.0
   VSS, north, 386.16, 1426.29, TopMetal2, 25.45, 32.6
   VDD, north, 1158.48, 1406.29, TopMetal2, 30.00, 44.5
   VSS, north, 1158.48, 1426.29, TopMetal2, 25.45, 34.9
   VDD, north, 1930.80, 1406.29, TopMetal2, 30.00, 38.6
   VSS, north, 1930.80, 1426.29, TopMetal2, 25.45, 31.7
   VDD, south, 506.55, 11.34, TopMetal2, 15.34, 46.6
   VSS, south, 506.55, 31.34, TopMetal2, 30.00, 55.8
   VDD, south, 1810.23, 11.34, TopMetal2, 15.34, 43.1
   VSS, south, 1810.23, 31.34, TopMetal2, 30.00, 56.9

The currents sum to 211.8 mA on VDD and 211.8 mA on VSS, the analysed peak power of 203.0 mW at 1.2 V times
1.25.

IR drop of pcl-s1
~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: Rail, Worst static drop at peak (mV), At 1.25 x peak (mV), Limit at 1.25 x peak (mV)
   :widths: 10, 30, 30, 30

   VDD, 3.25 (0.27%), 4.06 (0.34%), 24 (2%)
   VSS, 2.69 (0.22%), 3.36 (0.28%), 24 (2%)

Macros of pcl-s1
~~~~~~~~~~~~~~~~

The block holds 13 SRAMs, 11 ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and 2 ``RM_IHPSG13_2P_512x32_c2_bm_bist``.
The corner is the lower-left corner of the placed macro, and the bit is the macro's bit of BIST_FAIL.

.. csv-table::
   :header: BIST_FAIL bit, Table, Instance, Master, x (um), y (um), Orientation
   :widths: 8, 20, 30, 22, 8, 8, 8

   0, level-1 nodes of slice 0, ``g_slice[0].u_slice.u_l1_table.u_macro``, ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 18.24, 1175.58, FS
   1, level-2 nodes of slice 0, ``g_slice[0].u_slice.u_l2_table.u_macro``, ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 1514.40, 1175.58, FS
   2, lane 0 low rule bank of slice 0, ``g_slice[0].u_slice.g_lane[0].u_rule_lo.u_macro``, ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 18.24, 40.32, W
   3, lane 0 high rule bank of slice 0, ``g_slice[0].u_slice.g_lane[0].u_rule_hi.u_macro``, ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 311.04, 40.32, FW
   4, lane 1 low rule bank of slice 0, ``g_slice[0].u_slice.g_lane[1].u_rule_lo.u_macro``, ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 510.72, 40.32, W
   5, lane 1 high rule bank of slice 0, ``g_slice[0].u_slice.g_lane[1].u_rule_hi.u_macro``, ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 794.40, 40.32, FW
   6, lane 2 low rule bank of slice 0, ``g_slice[0].u_slice.g_lane[2].u_rule_lo.u_macro``, ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 1614.72, 40.32, FW
   7, lane 2 high rule bank of slice 0, ``g_slice[0].u_slice.g_lane[2].u_rule_hi.u_macro``, ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 1331.04, 40.32, W
   8, lane 3 low rule bank of slice 0, ``g_slice[0].u_slice.g_lane[3].u_rule_lo.u_macro``, ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 2107.20, 40.32, FW
   9, lane 3 high rule bank of slice 0, ``g_slice[0].u_slice.g_lane[3].u_rule_hi.u_macro``, ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 1814.40, 40.32, W
   20, profiles, ``u_policer.u_profile_table.u_macro``, ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 1062.72, 40.32, FW
   21, committed bucket state, ``u_policer.u_state_commit.u_macro``, ``RM_IHPSG13_2P_512x32_c2_bm_bist``, 18.24, 939.54, N
   22, peak bucket state, ``u_policer.u_state_peak.u_macro``, ``RM_IHPSG13_2P_512x32_c2_bm_bist``, 1613.28, 939.54, N

BIST_FAIL bits 10 to 19 have no memory and read 0.

Scan chains of pcl-s1
~~~~~~~~~~~~~~~~~~~~~

The block has 16 scan chains of 432 to 433 flops, 6,925 in all. Chain 15 holds 324 packet-clock flops, the
lockup latch and 109 fabric-clock flops, and the others hold packet-clock flops only. At 20 MHz one load of
433 bits takes 21.65 us.

Clock insertion of pcl-s1
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mean clock arrival at the block's registers in the func mode, with the ``sg13g2_buf_4`` driver that
the constraints put on the clock ports:

.. csv-table::
   :header: Clock, Slow (ns), Typ (ns), Fast (ns)
   :widths: 16, 12, 12, 12

   ``pkt_clk``, 1.65, 1.05, 0.72
   ``fab_clk``, 0.79, 0.50, 0.34

.. end of the generated pcl-s1 tables

To write the tables again from the views and the sign-off of another run of
pcl-s1, run::

   make views BLOCK=pcl-s1 RUN_NAME=RUN
   python3 scripts/pin_table.py --block pcl-s1 --def build/pcl-s1/views/pcl_top.def \
       --taps build/pcl-s1/supply_taps.txt --ir build/signoff/pcl-s1/ir --macros \
       --scan build/pcl-s1/views/pcl_top_scan.txt --signoff build/signoff/pcl-s1/report.json \
       --run RUN --update doc/integration.rst

The script stops as it does for pcl's tables, and also on a scan order file
without 16 whole chains and one lockup latch, on fabric flops outside the
latch's chain, on an SRAM that has no bit of BIST_FAIL and on a sign-off
report without a clock's arrival at any corner.
The paragraph at the head of this section and the open points below name
the run, and are written again by hand.

Open and not run for pcl-s1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Supply EM reads 0.906 of the limit at worst on s1h, a row stack at
  (1066.08, 839.16), over the aim of 0.9.
- The block is not filled. The kit's density rules pass every maximum on
  s1g's layout, and the minimum densities are left to the chip's fill
  (runs, pcl-s1: the kit's extra DRC and density rules). They were not run
  on s1h.
- The test top on which pcl's timing model lines were tried (section Path
  exceptions) was not run with pcl-s1's models.
- Electromigration and the static drop are in the pcl-s1 section of the
  Cressida-PCL supply electromigration report and in the tables above. As
  for pcl, they hold only for supply at the ten taps.
