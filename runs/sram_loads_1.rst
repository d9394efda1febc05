SRAM loads 1: every read output of the layout of record at sign-off's extraction
================================================================================

flow/scripts/sram_loads.tcl with SPEF set reads the slow-corner extraction instead of placement
estimates. Run at commit c5dd921 plus that change, from the repository root, on one thread::

   ODB=.../build/flow/results/sky130hd/swr_engine/base/6_final.odb \
   SPEF=.../build/signoff/base_release/parasitics/ss_100C_1v60.spef \
   FLOW_VIEWS=.../build/flow/views openroad -exit -threads 1 flow/scripts/sram_loads.tcl

The database is the base of record (runs/route_repair_5.rst, 6_final.odb SHA-256 818d25d4) and the
SPEF is the ss extraction that its release run wrote (runs/release_1.rst). The limit is each
macro's max_capacitance on dout1 in its slow Liberty view.

.. code-block:: text

   sram loads: 256 read outputs, 0 over their limit, worst 6.44 fF

The 256 loads, in the script's order:

.. code-block:: text

   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[0]      2.89 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[1]      2.82 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[2]      2.88 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[3]      2.94 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[4]      3.42 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[5]      3.22 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[6]      3.65 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[7]      4.14 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[8]      3.98 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[9]      3.08 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[10]     3.05 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[11]     2.79 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[12]     3.61 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[13]     4.98 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[14]     4.35 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[15]     3.45 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[16]     4.51 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[17]     3.53 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[18]     3.64 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[19]     3.18 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[20]     3.92 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[21]     3.52 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[22]     3.10 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[23]     2.96 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[24]     3.05 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[25]     2.89 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[26]     3.43 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[27]     4.30 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[28]     3.49 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[29]     3.47 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[30]     3.27 fF of 27.56
   sram load: u_reorder_bank[0].u_sram/u_macro/dout1[31]     2.99 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[0]      2.99 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[1]      2.65 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[2]      6.44 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[3]      2.75 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[4]      3.71 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[5]      3.65 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[6]      3.37 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[7]      3.16 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[8]      2.95 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[9]      2.89 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[10]     2.96 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[11]     2.96 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[12]     3.06 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[13]     5.05 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[14]     4.05 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[15]     3.92 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[16]     3.65 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[17]     3.26 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[18]     3.03 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[19]     2.91 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[20]     2.93 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[21]     2.81 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[22]     2.69 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[23]     2.74 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[24]     3.51 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[25]     3.73 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[26]     3.61 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[27]     3.40 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[28]     3.21 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[29]     3.01 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[30]     2.92 fF of 27.56
   sram load: u_reorder_bank[1].u_sram/u_macro/dout1[31]     2.89 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[0]          3.12 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[1]          3.55 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[2]          2.81 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[3]          3.73 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[4]          2.81 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[5]          2.87 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[6]          3.37 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[7]          3.10 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[8]          3.28 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[9]          3.37 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[10]         2.74 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[11]         2.95 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[12]         3.60 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[13]         2.58 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[14]         2.51 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[15]         2.78 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[16]         2.75 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[17]         3.02 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[18]         3.41 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[19]         2.78 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[20]         2.85 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[21]         2.93 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[22]         2.74 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[23]         2.53 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[24]         2.51 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[25]         3.06 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[26]         2.76 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[27]         3.52 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[28]         3.04 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[29]         3.54 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[30]         2.98 fF of 27.56
   sram load: u_rtx_bank[0].u_sram/u_macro/dout1[31]         2.86 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[0]          2.84 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[1]          3.03 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[2]          3.36 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[3]          2.99 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[4]          3.34 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[5]          4.28 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[6]          3.21 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[7]          3.21 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[8]          3.64 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[9]          2.84 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[10]         2.99 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[11]         2.98 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[12]         2.85 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[13]         3.32 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[14]         3.04 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[15]         3.09 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[16]         3.52 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[17]         2.83 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[18]         3.48 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[19]         3.37 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[20]         3.14 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[21]         2.83 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[22]         2.54 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[23]         2.64 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[24]         3.01 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[25]         3.25 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[26]         3.05 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[27]         3.33 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[28]         3.11 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[29]         3.03 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[30]         2.91 fF of 27.56
   sram load: u_rtx_bank[1].u_sram/u_macro/dout1[31]         2.96 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[0]          3.40 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[1]          3.19 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[2]          2.98 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[3]          3.43 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[4]          3.36 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[5]          3.00 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[6]          3.55 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[7]          5.91 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[8]          3.42 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[9]          3.66 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[10]         3.21 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[11]         3.55 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[12]         3.18 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[13]         3.00 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[14]         3.25 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[15]         3.55 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[16]         2.90 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[17]         5.08 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[18]         3.30 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[19]         5.06 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[20]         4.01 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[21]         5.18 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[22]         3.98 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[23]         4.99 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[24]         2.75 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[25]         3.15 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[26]         3.34 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[27]         3.04 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[28]         4.13 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[29]         3.23 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[30]         4.31 fF of 27.56
   sram load: u_rtx_bank[2].u_sram/u_macro/dout1[31]         3.60 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[0]          5.94 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[1]          2.58 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[2]          2.85 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[3]          2.83 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[4]          2.96 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[5]          2.99 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[6]          3.16 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[7]          3.28 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[8]          3.47 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[9]          4.89 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[10]         2.70 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[11]         5.30 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[12]         2.77 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[13]         3.14 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[14]         3.33 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[15]         3.01 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[16]         3.20 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[17]         3.60 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[18]         3.85 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[19]         3.75 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[20]         3.51 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[21]         2.74 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[22]         2.62 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[23]         2.97 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[24]         3.02 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[25]         3.36 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[26]         3.10 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[27]         4.30 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[28]         3.78 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[29]         3.51 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[30]         4.25 fF of 27.56
   sram load: u_rtx_bank[3].u_sram/u_macro/dout1[31]         4.93 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[0]                     4.96 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[1]                     4.45 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[2]                     6.16 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[3]                     5.11 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[4]                     3.23 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[5]                     4.63 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[6]                     5.76 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[7]                     5.37 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[8]                     0.00 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[9]                     0.00 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[10]                    0.00 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[11]                    0.00 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[12]                    0.00 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[13]                    0.00 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[14]                    0.00 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[15]                    0.00 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[16]                    3.74 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[17]                    4.53 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[18]                    3.61 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[19]                    3.38 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[20]                    2.84 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[21]                    3.81 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[22]                    3.32 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[23]                    3.16 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[24]                    0.00 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[25]                    0.00 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[26]                    0.00 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[27]                    0.00 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[28]                    0.00 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[29]                    0.00 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[30]                    0.00 fF of 27.56
   sram load: u_rx_desc/u_macro/dout1[31]                    0.00 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[0]                     3.65 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[1]                     2.99 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[2]                     3.50 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[3]                     2.78 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[4]                     4.10 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[5]                     3.17 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[6]                     4.34 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[7]                     3.16 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[8]                     3.95 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[9]                     5.90 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[10]                    3.34 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[11]                    3.47 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[12]                    2.72 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[13]                    3.79 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[14]                    3.15 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[15]                    3.35 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[16]                    3.66 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[17]                    3.43 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[18]                    3.38 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[19]                    2.76 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[20]                    3.56 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[21]                    2.96 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[22]                    3.18 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[23]                    2.80 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[24]                    3.66 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[25]                    2.81 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[26]                    3.27 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[27]                    3.52 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[28]                    2.92 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[29]                    3.03 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[30]                    3.31 fF of 27.56
   sram load: u_tx_desc/u_macro/dout1[31]                    3.72 fF of 27.56
