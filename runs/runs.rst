====
Runs
====

Every figure is from the flow's own reports at the slow corner (setup) unless
the column says otherwise. WNS and TNS are in ps. Area is the flow's design
area, standard cells and macros, with its utilization of the core.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - ``80a0062``
     - synthesis
     - -375 (synthesis estimate)
     - not kept
     - not run
     - not run
     - not run
     - 14,262.6 standard cells
     - ``trial_synthesis.rst``
   * - ``b5b9252``
     - placement (``repair_design``)
     - -423.1
     - -133,256
     - not run
     - not run
     - not run
     - 13,918 (58%)
     - ``placement_ripple_adders.rst``
   * - ``9cfe858``
     - detailed placement
     - -92.5
     - -21,670
     - not run
     - not run
     - not run
     - 16,153 (56%)
     - ``placement_registered_products.rst``
