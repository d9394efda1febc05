Views 8: hand-off views of the base revision on rtl_mend_4
==========================================================

``make -j4 views REVISION=base VIEWS_SIGNOFF=build/signoff/swr_engine12`` (flow/views.mk) built the
hand-off views of the base revision from the final database of runs/rtl_mend_4.rst (SHA-256
``ec4ddb12``) at commit 9558b37, after sign-off 12, which passed on that database. Sign-off 12's
report lists the database among its inputs, so its SPEF of each corner was taken and no extraction
ran. Each Liberty model was written in a session of its own with only that corner's libraries read.

.. code-block:: text

   PASS lef: .../swr_engine.lef.new reads back with 281 pins, the die's size and obstructions on met1 to met4
   sign-off SPEF build/signoff/swr_engine12/parasitics/<corner>.spef of .../base/6_final.odb   (each corner)
   tns max 0.00        (ss, tt and ff models)

The first clock-to-output value of ``ahb_hreadyout`` (its smallest load and slew) is 2.619 ns in the
ss model, 1.401 ns at tt and 0.922 ns at ff, so each model carries its own corner's delays. The func
and shift SDC were read back, and the timing report with the written SDC equals the one with the
project's SDC in both modes (the ``diff`` step of the rule). The GDS and netlist are the layout's
(``89ef9f19``, ``1812d266``).

.. list-table:: Views in build/views/base (manifest.tsv)
   :header-rows: 1
   :widths: 32 14 54

   * - view
     - bytes
     - SHA-256
   * - swr_engine.gds
     - 147,642,496
     - 89ef9f192dc90c158414c265bdaea18202b12e24be95a7d7c03e70ed4072099b
   * - swr_engine.lef
     - 51,057
     - 9de9272b6fcad7b3425e5d522510bd4b68f8f5d0748608d082cee30aecfcda65
   * - swr_engine.v
     - 13,869,057
     - 1812d266ca97995b1471af01cabc3bffe4fc71aba26ff746537638bfcff9597b
   * - swr_engine_ss_100C_1v60.lib
     - 215,966
     - 740fb32e7caf14d8040a2cb6b2f116c5bc2e028a3e7a583901648a2ad9dd9ba5
   * - swr_engine_tt_025C_1v80.lib
     - 215,995
     - d4352322f66d729281af67e9665d0c9925d08906b649de8e326644c0caeae2a8
   * - swr_engine_ff_n40C_1v95.lib
     - 216,014
     - 06931201693831e019821ac6c073e278ff1115d377ec4d4c543227df18f1ace8
   * - swr_engine_ss_100C_1v60.spef
     - 113,796,227
     - a7d482815386c488b0347514e96aeeb2ad344be0b98c11d2c12564d8ae5b62be
   * - swr_engine_tt_025C_1v80.spef
     - 111,861,881
     - 13086eebf15637317a6d75ab01b1e2c2bf616c7f54a8caf85d87f7084a850e60
   * - swr_engine_ff_n40C_1v95.spef
     - 110,185,410
     - 019c08414a042439a00601a44bb3e8bdff95857f75034632664988ab1a713a86
   * - swr_engine_func.sdc
     - 133,844
     - 4e117ef804e26525f74d3c0edfdf25937470943cd5d595a21c2b2481adf1a7e4
   * - swr_engine_shift.sdc
     - 133,862
     - b6610491924306dd671e9bee5ed607523ecee0e93e741658dc36ac4042b529ac

The views are in the build folder and are not committed; the manifest's checksums above are what a
rebuild from the same database must give for the GDS, netlist and SPEF.
