{
  "top": "pfe_sector",
  "files": ["build/eco/tree/rtl/common/pfe_clock_gate.sv",
           "build/eco/tree/rtl/common/pfe_fifo.sv",
           "build/eco/tree/rtl/common/pfe_reset_pipe.sv",
           "build/eco/tree/rtl/sram/pfe_sram_256x128.sv",
           "build/eco/tree/rtl/sram/pfe_sram_256x32.sv",
           "build/eco/tree/rtl/sram/pfe_sram_256x64.sv",
           "build/eco/tree/rtl/sector/pfe_allocator.sv",
           "build/eco/tree/rtl/sector/pfe_config.sv",
           "build/eco/tree/rtl/sector/pfe_encode_sequencer.sv",
           "build/eco/tree/rtl/sector/pfe_formatter.sv",
           "build/eco/tree/rtl/sector/pfe_initializer.sv",
           "build/eco/tree/rtl/sector/pfe_matrix_array.sv",
           "build/eco/tree/rtl/sector/pfe_output_stage.sv",
           "build/eco/tree/rtl/sector/pfe_relu_max.sv",
           "build/eco/tree/rtl/sector/pfe_scatter.sv",
           "build/eco/tree/rtl/sector/pfe_sector.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.94, "target_ns": 0.94}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "pfe_sector_tb", "files": ["build/eco/tree/tb/pfe_sector_tb.sv"], "inc": [], "data": ["tests/cases/pfe_sector", "tests/cases/eco/pfe_sector"],
            "seconds": 40, "plusargs": ["+test=same_word",
                         "+test=same_cell",
                         "+test=encode",
                         "+test=one_cell",
                         "+test=reuse",
                         "+test=stalls",
                         "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
                         "+test=frames",
                         "+test=pillars",
                         "+cases=eco +test=band_edges,threshold_equal,threshold_limits,threshold_decode,all_gated",
                         "+cases=eco +test=reset_thresholds,gated_merge,gated_full,threshold_order +verilator+rand+reset+2 +verilator+seed+11",
                         "+cases=eco +test=workload_rcs"]},
  "spec": "doc/specification.rst",
  "model": "build/eco/tree/model/pfe_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "build/eco/tree/flow/pfe_sector/config.mk", "sdc": ["constraints/pfe_sector/func.sdc"]},
  "goal": {"figure": "bench_max_scatter_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
