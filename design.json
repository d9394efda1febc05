{
  "top": "swr_engine",
  "files": ["rtl/swr_pkg.sv", "rtl/swr_crc16.sv", "rtl/swr_sync.sv", "rtl/swr_reset_sync.sv",
            "rtl/swr_clock_gate.sv", "rtl/swr_skid.sv", "rtl/swr_rr_pick.sv", "rtl/swr_slot_pool.sv", "rtl/swr_sram_512x32.sv",
            "rtl/swr_sram_256x32.sv", "rtl/swr_ahb_slave.sv", "rtl/swr_regs.sv", "rtl/swr_chan_arb.sv",
            "rtl/swr_chan_update.sv", "rtl/swr_chan_store.sv", "rtl/swr_chan_table.sv", "rtl/swr_sweep.sv",
            "rtl/swr_seg.sv", "rtl/swr_tx_sched.sv", "rtl/swr_rx_parse.sv", "rtl/swr_rx_deliver.sv",
            "rtl/swr_ack_build.sv", "rtl/swr_engine.sv"],
  "inc": [],
  "clocks": [{"port": "eng_clk", "period_ns": 12.195, "target_ns": 12.195},
             {"port": "fab_clk", "period_ns": 20.0, "target_ns": 20.0}],
  "reset": {"port": "eng_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "swr_engine_tb", "files": ["model/swr_ref_pkg.sv", "tb/swr_engine_tb.sv"], "inc": [],
            "data": [], "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=basic", "+test=loss", "+test=wrap", "+test=retry", "+test=slots",
                         "+test=late_ack", "+test=stall", "+test=sync", "+test=reset_eng",
                         "+test=reset_fab", "+test=reset_xfer", "+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/swr_ref_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
