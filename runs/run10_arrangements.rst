run10: macro arrangements for the 5.6 mm2 outline
=================================================

The 62% outline is 2,992.80 x 1,870.26 um (5.597 mm2). The two portrait rows of run09 need 3,345 um of width
for their twelve columns and six channels, so the macros were arranged again for the smaller die. Each
arrangement was built from the synthesized netlist of RTL 772aabc with 8 threads through global routing
(``make global_route BUILD=build/NAME``) and judged by the congestion map, the overflow and the placed
slack at the slow corner. Nothing else in the flow changed between the trials. The cell area at detailed
placement is about 0.96 mm2 in each, so every arrangement lands at 57 to 58% before the clock tree and
repairs.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Arrangement
     - Overflow at placement
     - Overflow after the tree
     - Setup at placement / after the tree / global route (ns)
   * - A
     - 684a443
     - portrait rows, lane channels 88 um, node channels 120 um, north band 140 um, south band 40 um
     - 4,336
     - 5,456
     - +0.16 / +0.14 / +0.14
   * - B
     - b5f2301
     - landscape lane stacks at the west and east edges, portrait node columns between them
     - 52,809
     - stopped
     - +0.18 / +0.02 / not run
   * - C
     - 89438ed
     - portrait lane columns at the edges, node and policer macros landscape in one middle stack
     - 2,985
     - 3,325
     - +0.34 / +0.07 / +0.09
   * - C2
     - not committed
     - C with the stack up to the core's top edge and a 100 um band under it
     - 8,750
     - stopped
     - +0.27 / +0.08 / not run

Overflow is the global router's total over its layer reserves. Every over-reserve edge in A and C still had
free tracks (GRT-9010).

Trial A: portrait rows with narrow channels
-------------------------------------------

The run09 arrangement shrunk to the new width: 88 um lane channels (136 before) and 120 um node channels (200
before), with the south band cut from 220 to 40 um, where run09 had only 23,000 um2 of cells. The overflow
is vertical (Metal2, Metal4). The two node channels carry 1,100 tracks each: the key pipeline runs from the
level-1 tables in the north row to the level-2 tables in the south row, and the policer loop spans the
commit macro at the top of the north row and the peak macro at the bottom of the south row. Each lane
channel adds about 400 more. With twelve portrait columns only 592 um of the width is left for channels,
and the cell density there is only 37 to 52%, so the channels run out of vertical tracks, not of area.

.. image:: run10a_congestion.png

Trial B: landscape lane stacks
------------------------------

Turning the rule banks landscape gives each lane its own 784 um pin channel, and Metal5 over the macros
runs along those channels. Each SRAM grid gets Metal5 straps here, since a landscape macro's Metal4 rails
run under the TopMetal1 straps. The eight lanes of a slice need 1,531 um of macros in the die's height, so
the pin channels are only 69 um, and each opens onto a 123 um vertical channel at one end only. All of a
lane's traffic (key, leaf pointer, write data, results) enters through that mouth, which overflows
horizontally, and the vertical channels overflow beside it. The run was stopped in the clock tree.

.. image:: run10b_congestion.png

Trial C: portrait lanes, landscape middle stack
-----------------------------------------------

Trial A's node channels were its worst spot, so trial C keeps the lanes as in run09 (portrait, 92 um lane
channels) and moves all seven node and policer macros into one landscape stack in the middle of the die,
between two 128 um vertical channels. The level-1 tables of both slices face each other across one pin
channel, the level-2 tables across the next and the two state macros across the third, so the key pipeline
and the policer loop run along horizontal channels that open at both ends, with Metal5 over the stack's
macros beside them. The profile table at the bottom faces the south band. The overflow falls to 3,325 after
the tree, most of it horizontal in the 50 um band under the profile table and at the mouths of the
level-1 and policer channels. Detailed routing of this database ended with no violation after six
iterations (4 minutes with 8 threads), and no antenna violation.

.. image:: run10c_congestion.png

Trial C2 took the stack up to the core's top edge, so that its pin channels grow from 80 to 104 um and the
band under the profile table to 100 um, with the header pins only over the lane columns. The header bytes
and the key then have no east-west path above the stack, and the level-1 pin channel overflows along its
whole length (8,750 at placement). The north band over the stack stays.

.. image:: run10c2_congestion.png

Outcome
-------

Trial C is kept. The closure runs start from it, with the stack's positions taken from each placed macro's
top (the 0.42 um rounding had left two stack macros 7.87 um apart, inside the 8 um halo).
