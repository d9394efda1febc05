Views 6: hand-off views of the ECO revision on ECO layout 9
===========================================================

``make -o .../6_final.odb -o .../6_final.gds views REVISION=eco`` (flow/views.mk) built the
hand-off views of the ECO revision from the final database of runs/eco_layout_9.rst (SHA-256
``21f26e32``) in its clone, after ECO sign-off 4, at commit 216c9b1 (the view scripts are those of
runs/views_3.rst). ECO sign-off 4 lists that database among its inputs, so its SPEF of each corner
was taken and no extraction ran. Each Liberty model was written in a session of its own with only
that corner's libraries read. The build took about five minutes beside the ECO's release run.

.. code-block:: text

   PASS lef: .../swr_engine.lef.new reads back with 281 pins, the die's size and obstructions on met1 to met4
   tns max -54.35      (ss model, the same total as ECO sign-off 4)
   tns max 0.00        (tt and ff models)

The func and shift SDC were read back and compared with the project's SDC as for the base, and
both comparisons passed. The LEF abstract and the netlist are byte for byte those of ECO layout 8
(runs/views_5.rst, ``21419e3c`` and ``311fe1b8``): the later antenna rounds add diodes, which the
netlist leaves out, and change wires. The GDS is the one that ECO sign-off 4 read (``f72bf05e``).
These views are of a layout that sign-off has not passed (runs/eco_signoff_4.rst).

.. list-table:: Views in build/views/eco (manifest.tsv)
   :header-rows: 1
   :widths: 32 14 54

   * - view
     - bytes
     - SHA-256
   * - swr_engine.gds
     - 148,990,824
     - f72bf05ec4d5c078d6443c3a42a7f89109fa70f148f29db9521eb65b2a00bf0d
   * - swr_engine.lef
     - 51,058
     - 21419e3c94bf9667da2cb97857ee0a0f66ae8ebb2471430bb4daaf6291a5f4ce
   * - swr_engine.v
     - 13,789,704
     - 311fe1b803da38245aac6b20a67f6b245dd1ea3530eee5714769fb4ba205fb68
   * - swr_engine_ss_100C_1v60.lib
     - 215,997
     - 446aedfbdcc4ef9dc3b48761e8932a2c53681400e7e6987dcc020fdd82bb7646
   * - swr_engine_tt_025C_1v80.lib
     - 216,008
     - c4319a1f32061163ccd188653f469440c7e18ceb2522b02eace18e3da0e736da
   * - swr_engine_ff_n40C_1v95.lib
     - 216,022
     - d0f32417bfacb7bccea1369b202f242f86b049de0313540a6beed02d15231fe5
   * - swr_engine_ss_100C_1v60.spef
     - 114,706,383
     - 851716c9b3fad14df243c479dc429980acbe72cb84f13ff981b7976c33340732
   * - swr_engine_tt_025C_1v80.spef
     - 112,809,085
     - f057127f2d67a82ebb7771da9c026dd6e6cc06b07cac4a2a3078869fb2b78f2a
   * - swr_engine_ff_n40C_1v95.spef
     - 111,198,348
     - d3d1568a47ce7cc8f220be8d9ae890f38287e5d9f0bf4283e5f1e9af99bd2110
   * - swr_engine_func.sdc
     - 133,500
     - 758214aca67085df72cce53cc73c47e5de893adc2277dab966e215cf89b5818f
   * - swr_engine_shift.sdc
     - 133,518
     - d706d58082cc2a94b39e61ec3ac4db803433c8799111fe8cedd89fd5593dcf85
