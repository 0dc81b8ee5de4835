{
  "top": "kilifi_pfe",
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
            "rtl/sector/pfe_sector.sv",
            "rtl/top/kilifi_pfe.sv",
            "rtl/top/pfe_cosine_table.sv",
            "rtl/top/pfe_doppler_correction.sv",
            "rtl/top/pfe_egress_merge.sv",
            "rtl/top/pfe_egress_station.sv",
            "rtl/top/pfe_ingress_port.sv",
            "rtl/top/pfe_packet_parser.sv",
            "rtl/top/pfe_partition_tap.sv",
            "rtl/top/pfe_sector_router.sv",
            "rtl/top/pfe_spine_station.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.94, "target_ns": 0.94}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "kilifi_pfe_tb", "files": ["tb/kilifi_pfe_tb.sv"], "inc": [], "data": ["tests/cases/kilifi_pfe"],
            "seconds": 40, "plusargs": ["+test=workload",
                         "+test=packed_start",
                         "+test=packed_end",
                         "+test=burst",
                         "+test=frames",
                         "+test=gaps",
                         "+test=reset +verilator+rand+reset+2 +verilator+seed+11",
                         "+test=merge",
                         "+test=aging",
                         "+test=rate"]},
  "spec": "doc/specification.rst",
  "model": "model/pfe_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "pfe_sector"],
  "platform": "asap7",
  "flow": {"config": "flow/kilifi_pfe/config.mk", "sdc": ["constraints/kilifi_pfe/func.sdc"]},
  "goal": {"figure": "bench_max_grid_out_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
