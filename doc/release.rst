Cressida-PCL release 1.0
========================

Release 1.0 hands the routed Cressida-PCL block, ``pcl_top``, to the
gateway's top level. It is made from run14, the final layout on the smaller
die, on which ``signoff run signoff/pcl.toml`` ended in SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Run
     - run14
   * - Commit
     - f817cf5 (layout, sign-off and views)
   * - Die
     - 2992.8 x 1870.26 um
   * - Sign-off
     - SIGNOFF PASS, 30 checks passed and 4 not applicable (frozen, rebuilt,
       levels, record), in the func, mbist and shift modes at the slow,
       typical and fast corners
   * - Views
     - ``make views RUN_NAME=run14`` on a fresh clone of commit f817cf5 after
       its ``make signoff``, all 15 files passed their check, each stamped
       with run run14 and commit f817cf5 (later commits change only documents,
       records and comments)
   * - Open
     - supply electromigration, 2.39 times the derated limit (doc/supply_em.rst),
       and the extra DRC marker Slt.c.TM2 on the north VDD tap strap; so
       ``signoff run --release`` was not run

The views are written by ``make views RUN_NAME=<run>`` into
``build/pcl/views/``, and ``scripts/check_views.py`` checks them there before
the command ends. Each view names the run and the commit it was written from in
its first line (the GDS in its library name), and ``pcl_top.sha256`` holds the
hash of every view.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``pcl_top.gds``
     - layout with the cells and SRAMs merged in
   * - ``pcl_top.lef``
     - abstract with the pins and their antenna areas, the supply pins, and
       Metal1 to TopMetal2 closed over the whole block
   * - ``pcl_top.def``
     - routed layout
   * - ``pcl_top.v``
     - netlist with the scan chains and clock trees, without fill, decap and
       tap cells
   * - ``pcl_top_slow.lib``, ``pcl_top_typ.lib``, ``pcl_top_fast.lib``
     - timing models of the func mode at 1.08 V and 125 C, 1.20 V and 25 C,
       1.32 V and -40 C, with the path exceptions applied
   * - ``pcl_top_slow.spef``, ``pcl_top_typ.spef``, ``pcl_top_fast.spef``
     - parasitics of each corner, from the kit's extraction rules at nominal
       capacitance for typ, 1.12 times it for slow and 0.88 times for fast
   * - ``pcl_top_func.sdc``, ``pcl_top_mbist.sdc``, ``pcl_top_shift.sdc``
     - constraints of each mode, written flat
   * - ``pcl_top_scan.txt``
     - scan chain order, traced on the final layout
   * - ``pcl_top.sha256``
     - hashes of the views above

The integration notes give the pins, budgets, clocks, resets, supply taps,
test procedures and the constraints that the top must add for the timing
models, and their last section lists what is open or was not run.
