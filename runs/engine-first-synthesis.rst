First synthesis of both levels
==============================

We ran ``make engine-synth`` and ``make top-synth`` on the first complete RTL
(``POSITIONS`` = 7), with the flow's own Yosys script: Kogge-Stone carries,
Booth products, flops mapped on the LVT SS library without ``DFFHQx4``, and
ABC with a delay target of 700 ps on the SS libraries. The top reads
``dru_engine`` as a black box.

The first engine run mapped on LVT and RVT. Yosys reported::

    cells 63771
    macros 3
    flops 12646
    cell_area_um2 9348.1
    flavour_L 21201 33.2%
    flavour_R 42567 66.8%

ABC took two thirds of the cells from RVT. OpenSTA on that netlist, with no
wires, missed 909 ps by 97.7 ps (TNS -23.2 ns). The same RTL mapped on LVT
alone, or on LVT with SLVT, met it with 79.9 ps to spare, so the engine and
the top now map on LVT and SLVT. ABC then takes 5.9% of the engine's cells
from SLVT, against the limit of 35%.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - SLVT share
   * - ``dru_engine``, LVT and RVT
     - 63,771
     - 12,646
     - 9,348
     - 0%
   * - ``dru_engine``, LVT and SLVT
     - 62,998
     - 13,535
     - 9,452
     - 5.9%
   * - ``dru_top``, LVT and SLVT, engines as black boxes
     - 21,570
     - 6,417
     - 3,408
     - 8.7%

The flop count of the engine moved between the two runs because the RTL was
still changing. Macros are counted apart: 3 in the engine, 12 at the top.
Placement repair swaps part of the SLVT cells back, so the placed levels
hold 2.6% (engine) and 2.5% (top) SLVT.

Against the plan
----------------

The plan expected about 28,000 cells and 4,500 um2 of standard cells per
engine, with about 9,000 flops. The engine has 2.2 times the cells and 2.1
times the area. Its core at 54% utilization is therefore about 133 x 173 um
rather than 104 x 135 um, and the top die grows from about 384 x 288 um to
488 x 366 um. The signoff size check allows 1.5 times the locked 56,000 cells,
so the engine is inside that bound. The top's 21,570 cells are well inside its
34,000.

Not checked here: timing with wires, which the placement records give.
