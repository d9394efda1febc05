Views 5: hand-off views of the ECO revision on ECO layout 8
===========================================================

``make -o .../6_final.odb -o .../6_final.gds views REVISION=eco`` (flow/views.mk) built the
hand-off views of the ECO revision from the final database of runs/eco_layout_8.rst (SHA-256
``b59e8caa``) in its clone, after ECO sign-off 3, at commit 24c1f6f (the view scripts are those of
runs/views_3.rst). ECO sign-off 3 lists that database among its inputs, so its SPEF of each corner
was taken and no extraction ran. Each Liberty model was written in a session of its own with only
that corner's libraries read. The build took about five minutes beside the ECO's release run.

.. code-block:: text

   PASS lef: .../swr_engine.lef.new reads back with 281 pins, the die's size and obstructions on met1 to met4
   tns max -54.35      (ss model, the same total as ECO sign-off 3)
   tns max 0.00        (tt and ff models)

The func and shift SDC were read back and compared with the project's SDC as for the base, and
both comparisons passed. The LEF abstract is byte for byte the base's of runs/views_3.rst (SHA-256
``21419e3c``): the ECO keeps pins, outline and obstructions. The GDS is the one that ECO sign-off 3
read (``6532c95f``). These views are of a layout that sign-off has not passed
(runs/eco_signoff_3.rst).

.. list-table:: Views in build/views/eco (manifest.tsv)
   :header-rows: 1
   :widths: 32 14 54

   * - view
     - bytes
     - SHA-256
   * - swr_engine.gds
     - 148,990,050
     - 6532c95fb73cbc8809fad36f7c2a3fc2d5f98eb673633c195d7b008520e9e5ae
   * - swr_engine.lef
     - 51,058
     - 21419e3c94bf9667da2cb97857ee0a0f66ae8ebb2471430bb4daaf6291a5f4ce
   * - swr_engine.v
     - 13,789,704
     - 311fe1b803da38245aac6b20a67f6b245dd1ea3530eee5714769fb4ba205fb68
   * - swr_engine_ss_100C_1v60.lib
     - 215,997
     - 33c7577b38d00dcc4f31fdcc7079d64d7cae8924691c17033e855e22d938e61f
   * - swr_engine_tt_025C_1v80.lib
     - 216,008
     - 221a55b39b110a6019905a642fcfbab07a4647645962275298271bfc380b6a7c
   * - swr_engine_ff_n40C_1v95.lib
     - 216,022
     - 94a2a41904ec83b16290d5a880e9dae24caf8bc2ddc6c6ee8c3015084d2649c8
   * - swr_engine_ss_100C_1v60.spef
     - 114,704,899
     - 74112fcabf189e82bb4ef211a56576dcb3e6145761919472f29eb8f8b394f548
   * - swr_engine_tt_025C_1v80.spef
     - 112,807,570
     - e5f1de4670a81496cb921e088b30d78fd55590899e4aa52cc9048d42e13e2d68
   * - swr_engine_ff_n40C_1v95.spef
     - 111,197,118
     - bf2ee3cbd4c7e30d8b42ae4e4c8d5bf516ca7e669e067697f450b93067fcd04e
   * - swr_engine_func.sdc
     - 131,376
     - 2edf4d9754ba52a79f284dde5005b349ea6420717967beaabaf153056cb939a2
   * - swr_engine_shift.sdc
     - 131,394
     - 9ab14cbb6edbe067130a1108a4471d3b0f8b1f780c85c002368c8be072023af1
