Metal-only ECO patches
======================

A patch names spare cells and the connections to make on the routed, filled layout, one edit a line, and ``make metal-eco ECO_PATCH=eco/NAME.eco`` applies it with ``flow/metal_eco.tcl``.
``net NAME`` creates a net, ``connect INST PIN NET`` moves a pin to a net after it leaves its tie or old net, and ``disconnect INST PIN`` leaves a pin open.
A net must be created before a line connects to it. ``top_layer LAYER``, given once, keeps the new wires at or below that layer.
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
   * - ``fixed_class.eco``
     - release 1.2, giving release 1.3
     - r21

The rehearsals keep function and serve as examples. ``make metal-eco`` takes ``rehearsal_1_2.eco`` unless ``ECO_PATCH`` names another.

``fixed_class.eco`` makes FIXED_CLASS (``CTRL[1]``) of release 1.3, whose RTL is rtl/ with ``fixed_class_rtl.patch``. ``make rtl-1.3`` writes that RTL under build/, ``make metal-eco-1.3`` applies the metal patch to the 1.2 final database and lists the changed masks, and ``make equiv-1.3`` proves the result equal to the patched RTL. The patch's first lines map each new RTL register to its spare flop. ``make eco-slack`` reports the slack at every net that a patch taps, on the start layout and on the patched one.
