np_tile placement
=================

The tile was taken through synthesis, scan-flop swap, floorplan and placement
four times while the flow was brought up. Each run is built by
``make np_tile-place`` into ``build/np_tile``.

Scan enable (tile-1 and tile-2)
-------------------------------

The first placement missed by 1,478 ps. The worst paths all started at
``scan_en``, which drives the SE pin of 5,285 scan flops and 27 clock gates.
The flow's repair buffered it as a chain of 130 BUFx24 cells:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_engine.g_lane[1].u_lane.u_mult.middle_carry[41]$_DFF_P_
                         562.5  562.5 ^ input external delay

A buffer tree of the project's own, built along the chain after stitching,
brought the worst slack to -185.5 ps. The functional paths alone were then at
+13.7 ps, and the rest came from the tree's depth against the input budget of
the tile's ports.

The cause is that the flow leaves ``scan_en`` free, so that shift paths get
hold repair, and so it times the enable as a single-cycle functional input.
In sign-off's functional mode ``scan_en`` is held at 0 by case analysis, and in
its shift mode the period is 10 ns. The flow's own constraints
(``flow/np_tile/np_tile_flow.sdc``) therefore give ``scan_en`` a multicycle
bound of 10 cycles for setup and 9 for hold, which is the shift period, with
the reason written above it. Sign-off never reads that file.

Final runs (tile-3 and tile-4)
------------------------------

With that bound the tile placed at +55.9 ps. Letting repair resize the scan
flops (they had been on the don't-use list with the rest of the SDF cells)
gave +30.5 ps from a clean rebuild, with a different placement:

.. code-block:: text

   cells 36461, cell area 5624.1 um2, core 9828.1 um2, utilization 57.2%, SLVT 17.2%
   worst setup slack 30.5 ps, total negative slack 0.0 ps
   Startpoint: u_engine.queue_read[0]$_SDFFE_PP0P_
   Endpoint: u_regfile.read_select[23]$_DFF_P_
                                 30.5   slack (MET)

The register-file read is reported on its own with every placement:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
   * - one-hot read select to read data (``u_regfile.read_select`` to ``u_regfile.read_data``)
     - +392.9
   * - read data onwards (to ``u_engine.pair_v_positive``)
     - +75.4
   * - worst path into a multiplier operand flop (``u_engine.cross_vectors`` to ``g_lane[2].u_lane.operand_a``)
     - +347.8

Cell counts
-----------

``make np_tile-count`` synthesizes the tile at each accepted ``MULTS`` in a
folder of its own, from one copy of the RTL (``bb07244``):

.. list-table::
   :header-rows: 1

   * - ``MULTS``
     - cells
     - without buffers and ties
     - flops
     - area (um2)
   * - 3
     - 32,563
     - 29,629
     - 4,916
     - 4,593.7
   * - 4
     - 38,194
     - 34,603
     - 5,285
     - 5,332.3
   * - 5
     - 45,850
     - 40,158
     - 5,654
     - 6,230.3
   * - 6
     - 51,756
     - 45,423
     - 6,023
     - 7,023.5

Not checked at placement: hold, the clock tree, routing, the 0.5% drop limit
and power. The power grid's connectivity was checked with ``check_power_grid``.
