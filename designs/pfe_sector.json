{
  "top": "pfe_sector",
  "files": ["rtl/common/pfe_clock_gate.sv",
            "rtl/common/pfe_fifo.sv",
            "rtl/common/pfe_reset_pipe.sv",
            "rtl/sram/pfe_sram_256x128.sv",
            "rtl/sram/pfe_sram_256x32.sv",
            "rtl/sram/pfe_sram_256x64.sv",
            "rtl/sector/pfe_allocator.sv",
            "rtl/sector/pfe_config.sv",
            "rtl/sector/pfe_encode_sequencer.sv",
            "rtl/sector/pfe_formatter.sv",
            "rtl/sector/pfe_initializer.sv",
            "rtl/sector/pfe_matrix_array.sv",
            "rtl/sector/pfe_output_stage.sv",
            "rtl/sector/pfe_relu_max.sv",
            "rtl/sector/pfe_scatter.sv",
            "rtl/sector/pfe_sector.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.94, "target_ns": 0.94}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "pfe_sector_tb", "files": ["tb/pfe_sector_tb.sv"], "inc": [], "data": ["tests/cases/pfe_sector"],
            "seconds": 40, "plusargs": ["+test=same_word",
                         "+test=same_cell",
                         "+test=encode",
                         "+test=one_cell",
                         "+test=reuse",
                         "+test=stalls",
                         "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
                         "+test=frames",
                         "+test=pillars"]},
  "spec": "doc/specification.rst",
  "model": "model/pfe_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/pfe_sector/config.mk", "sdc": ["constraints/pfe_sector/func.sdc"]},
  "goal": {"figure": "bench_max_scatter_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
