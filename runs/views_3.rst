Views 3: hand-off views of the base revision on the route_repair_5 layout
==========================================================================

``make views REVISION=base VIEWS_THREADS=1`` (flow/views.mk) built the hand-off views from the
final database of runs/route_repair_5.rst in its clone, after sign-off 6, at commit 2e42a57 (the
view scripts are those of runs/views_2.rst). The database's SHA-256 begins ``818d25d4``. Sign-off 6
lists that database among its inputs, so its SPEF of each corner was taken and no extraction ran.
Each Liberty model was written in a session of its own, with only that corner's libraries read,
so the fast model carries fast delays. The whole build took about seven minutes on one thread a
step.

.. code-block:: text

   PASS lef: .../swr_engine.lef.new reads back with 281 pins, the die's size and obstructions on met1 to met4
   tns max -11.90      (ss model, the same total as sign-off 6)
   tns max 0.00        (tt and ff models)

The func and shift SDC were read back alone and their timing compared with the project's SDC, as
in runs/views_1.rst, and both comparisons passed. These views are of a layout that sign-off has
not passed (runs/signoff_6.rst).

.. list-table:: Views in build/views/base (manifest.tsv)
   :header-rows: 1
   :widths: 32 14 54

   * - view
     - bytes
     - SHA-256
   * - swr_engine.gds
     - 147,524,480
     - 4883d0c99b76bee13e23c0137e91676c347dc09f23374ce3e96f7b4748ae7e08
   * - swr_engine.lef
     - 51,058
     - 21419e3c94bf9667da2cb97857ee0a0f66ae8ebb2471430bb4daaf6291a5f4ce
   * - swr_engine.v
     - 13,736,994
     - 39e59e2eb522d90a8c02a9ba728ed7dee71f0997174380634eb2829d1427eb5d
   * - swr_engine_ss_100C_1v60.lib
     - 215,992
     - a9185871ac85d1aca0e2f83f0e3936ef13efa1c62dbb013db4ef50c778bf4a00
   * - swr_engine_tt_025C_1v80.lib
     - 216,003
     - 24dd383e7c32933cbd7353efb7fa594a99662c8ba7a0764b13e641cba810a40d
   * - swr_engine_ff_n40C_1v95.lib
     - 216,022
     - dd962d7e992886c18e6c5d0e9d9459b96d3304b64f239d68a5478e8a81da8753
   * - swr_engine_ss_100C_1v60.spef
     - 113,132,512
     - 73483d635fe22b466843c51aa1ab8e991f0f65fedd0699531c2b6efffaebdc79
   * - swr_engine_tt_025C_1v80.spef
     - 111,241,773
     - 7b9855581b7705484a0198cce1a27f79b8a747eff5bf6c63ecdc3e3337906746
   * - swr_engine_ff_n40C_1v95.spef
     - 109,671,330
     - b16680ab570d79c6f894f51368715a934e620ecff6db4dcb1ec73b06643e1bf2
   * - swr_engine_func.sdc
     - 132,438
     - 8c4e5381ed215de7d2472a71307c1fe111520845abaf8c47e03de3a6159d721c
   * - swr_engine_shift.sdc
     - 132,456
     - 2eab9e2c196f8280d8e4c3f0d7c8ade2a765eccd918dd973d748ed203e9f549c
