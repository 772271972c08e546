Metal-only ECO patches
======================

A patch names spare cells and the connections to make on the routed, filled layout, one edit a line, and ``make metal-eco ECO_PATCH=eco/NAME.eco`` applies it with ``flow/metal_eco.tcl``.
``net NAME`` creates a net, ``connect INST PIN NET`` moves a pin to a net after it leaves its tie or old net, and ``disconnect INST PIN`` leaves a pin open.
Names are written as the DEF writes them, with brackets escaped (``u_pix_in.wr_data\[28\]``), and ``#`` starts a comment.
Spare cells are named ``spare_r<row>_c<col>_<cell>_<n>``, and their inputs hang on the group's tie nets ``spare_r<row>_c<col>_low_<n>`` and ``spare_r<row>_c<col>_high``.
Cell and net names that the layout made, such as the repair's ``rebuffer*``, change with every new layout, so a patch belongs to the layout of one release:

.. list-table::
   :header-rows: 1

   * - Patch
     - Layout
     - Run
   * - ``rehearsal_1_1.eco``
     - release 1.1 (``f2278f5``)
     - r14
   * - ``rehearsal_1_2.eco``
     - release 1.2
     - r18

Both keep function and serve as examples. ``make metal-eco`` takes ``rehearsal_1_2.eco`` unless ``ECO_PATCH`` names another.
