Views 4: hand-off views of the ECO revision on ECO layout 7
===========================================================

``make -o .../6_final.odb views REVISION=eco VIEWS_THREADS=2`` (flow/views.mk) built the hand-off
views of the ECO revision from the final database of runs/eco_layout_7.rst (SHA-256 ``61926c30``)
in its clone, after ECO sign-off 2, at the checkout of that sign-off (d7bccde with the ECO files of
07d3429; the view scripts are those of runs/views_3.rst). ECO sign-off 2 lists that database among
its inputs, so its SPEF of each corner was taken and no extraction ran. Each Liberty model was
written in a session of its own with only that corner's libraries read. The build took about
eight minutes.

.. code-block:: text

   PASS lef: .../swr_engine.lef.new reads back with 281 pins, the die's size and obstructions on met1 to met4
   tns max -369.21     (ss model, the same total as ECO sign-off 2)
   tns max 0.00        (tt and ff models)

The func and shift SDC were read back and compared with the project's SDC as for the base, and
both comparisons passed. The LEF abstract is byte for byte the base's of runs/views_3.rst (SHA-256
``21419e3c``), as doc/integration.rst expects: the ECO keeps pins, outline and obstructions. The
other views differ. These views are of a layout that sign-off has not passed
(runs/eco_signoff_2.rst).

.. list-table:: Views in build/views/eco (manifest.tsv)
   :header-rows: 1
   :widths: 32 14 54

   * - view
     - bytes
     - SHA-256
   * - swr_engine.gds
     - 148,983,432
     - 6f2d3f0f15915508d09cbf9310ebd1ecad52fcfe135f84e5ee23d7cd959c5c9c
   * - swr_engine.lef
     - 51,058
     - 21419e3c94bf9667da2cb97857ee0a0f66ae8ebb2471430bb4daaf6291a5f4ce
   * - swr_engine.v
     - 13,787,168
     - f6ff9604c343c4871bafca710a765fed14b7d7162111600cc129510813bbada4
   * - swr_engine_ss_100C_1v60.lib
     - 215,997
     - d0a9bf5ef0d4879e44e7c5f909ca0b92f02838243ac62fac57166d45ad06f531
   * - swr_engine_tt_025C_1v80.lib
     - 216,007
     - e42ac3ae4781de8858e6b3c76d7200c575ff0884ad6719755771b614abcde623
   * - swr_engine_ff_n40C_1v95.lib
     - 216,023
     - 9dc29e8b693e74dd55f4273aa7966b15175018e113a0c3985ea01dc940e144da
   * - swr_engine_ss_100C_1v60.spef
     - 114,655,991
     - eb64e2fe1eb60941693271c99a20de7b972e7b9fbddc57ae9d0210c5dbb4f477
   * - swr_engine_tt_025C_1v80.spef
     - 112,752,921
     - 7a176cb5be8afc8a1cb4513d552d7cac4a47b88ddc1c8834a6cc03efd5aa07c0
   * - swr_engine_ff_n40C_1v95.spef
     - 111,156,951
     - 572b9176e300ec0a65fdee9cb3b1da869c1cf1e63eb77d52992154c2a23eed3f
   * - swr_engine_func.sdc
     - 131,184
     - 9192fc32879d4dc675d5d711f3e7434290940e5159d9ba399f9c5b0855af4a93
   * - swr_engine_shift.sdc
     - 131,202
     - 5758cd94b84d89e0dd838467843cd09c0e3f8569c4205da529353320b5375e74
