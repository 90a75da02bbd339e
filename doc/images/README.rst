Pictures
========

Every picture in this folder is generated. Run the command from the
repository root to make it again from the database of the named run.

.. list-table::
   :header-rows: 1

   * - picture
     - command
     - run
   * - ``tnr_layout.png``
     - ``make eco``, whose ``tnr-eco`` target draws ``7_eco.png`` in the reports folder with ``flow/scripts/layout_metal_png.py`` (copied here)
     - E7
   * - ``tnr_floorplan.png``
     - ``openroad -exit -no_init -threads 1 -no_splash -python flow/scripts/floorplan_png.py build/tnr/results/asap7/tnr/base/7_eco.odb doc/images/tnr_floorplan.png 1200``
     - E7
   * - ``tnr_floorplan_large.png``
     - ``openroad -exit -no_init -threads 1 -no_splash -python flow/scripts/floorplan_png.py build/tnr/results/asap7/tnr/base/7_eco.odb doc/images/tnr_floorplan_large.png 2400``
     - E7

The floorplan picture shows the nine SRAM outlines (LB0 to LB2 are
``u_line_buffer.bank[0..2].u_sram.u_ram``, H0 to H5 are
``u_history.bank[0..5].u_sram.u_ram``), the central region in blue, and the
signal pins as ticks outside their edge, coloured by interface. The fill is
the standard-cell area (fillers excluded) in bins of 20 rows, in steps of
10%. The region runs from 12 um east of LB2 (its pin channel) to the west
edge of H0, over the full core height, as ``flow/scripts/io_pins.tcl``
derives it. The M8 and M9 grid is left out.
