Views 7: hand-off views of the ECO revision on ECO layout 10
============================================================

``make -o .../6_final.odb -o .../6_final.gds views REVISION=eco`` (flow/views.mk) built the
hand-off views of the ECO revision from the final database of runs/eco_layout_10.rst (SHA-256
``d8365135``) in its clone, after ECO sign-off 5, at commit 650c51b (the view scripts are those of
runs/views_3.rst). ECO sign-off 5 lists that database among its inputs, so its SPEF of each corner
was taken and no extraction ran. Each Liberty model was written in a session of its own with only
that corner's libraries read.

.. code-block:: text

   PASS lef: .../swr_engine.lef.new reads back with 281 pins, the die's size and obstructions on met1 to met4
   tns max -54.35      (ss model, the same total as ECO sign-off 5)
   tns max 0.00        (tt and ff models)

With several corners in one session a fast model can take the slow corner's delays. Read from the
three models, the first clock-to-output value of ahb_hreadyout (its smallest load and slew) is
2.426 ns at ss, 1.298 ns at tt and 0.860 ns at ff, so each model carries its own corner's delays.
The same three values stand in the models of views 6.

The func and shift SDC were read back and compared with the project's SDC as for the base, and
both comparisons passed. The LEF abstract and the netlist are byte for byte those of ECO layouts 8
and 9 (runs/views_5.rst, runs/views_6.rst, ``21419e3c`` and ``311fe1b8``): the diode that ECO
layout 10 adds is left out of the netlist, and the abstract's obstructions do not change. The GDS
is the one that ECO sign-off 5 read (``35abafee``). These views are of a layout that sign-off has
not passed (runs/eco_signoff_5.rst).

.. list-table:: Views in build/views/eco (manifest.tsv)
   :header-rows: 1
   :widths: 32 14 54

   * - view
     - bytes
     - SHA-256
   * - swr_engine.gds
     - 148,990,806
     - 35abafee35ba501e539938ea5271f84006333a89336bc29916915539f4e81083
   * - swr_engine.lef
     - 51,058
     - 21419e3c94bf9667da2cb97857ee0a0f66ae8ebb2471430bb4daaf6291a5f4ce
   * - swr_engine.v
     - 13,789,704
     - 311fe1b803da38245aac6b20a67f6b245dd1ea3530eee5714769fb4ba205fb68
   * - swr_engine_ss_100C_1v60.lib
     - 215,997
     - 1ba44959c8de26f7837bf77e6c42fe95638828a2432c893a7daba519360422f2
   * - swr_engine_tt_025C_1v80.lib
     - 216,008
     - e5efdb72b44588c063ca977da8066c07165efa98985ff3bf780ed57e7aebec26
   * - swr_engine_ff_n40C_1v95.lib
     - 216,022
     - 970124f71432c82b98957d64ae1b76c1c2d4af0951de2739b9f3a4b2ccebefe4
   * - swr_engine_ss_100C_1v60.spef
     - 114,706,478
     - 8b4b25ad65ab13254176e16f0de091b158641983788b240caaaf1e21f0b6ee7d
   * - swr_engine_tt_025C_1v80.spef
     - 112,809,105
     - 14ff21d383099b3dc881cb08e07052f337dd43ec2baa8e78993c8b70907b3e5f
   * - swr_engine_ff_n40C_1v95.spef
     - 111,198,351
     - 9699b60f099ee9e3f7b149cb3532916d9ee24e491671971ea901e3db35e0857e
   * - swr_engine_func.sdc
     - 133,500
     - 758214aca67085df72cce53cc73c47e5de893adc2277dab966e215cf89b5818f
   * - swr_engine_shift.sdc
     - 133,518
     - d706d58082cc2a94b39e61ec3ac4db803433c8799111fe8cedd89fd5593dcf85
