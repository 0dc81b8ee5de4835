{
  "top": "kilifi_pfe",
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
            "build/eco/tree/rtl/sector/pfe_sector.sv",
            "build/eco/tree/rtl/top/kilifi_pfe.sv",
            "build/eco/tree/rtl/top/pfe_cosine_table.sv",
            "build/eco/tree/rtl/top/pfe_doppler_correction.sv",
            "build/eco/tree/rtl/top/pfe_egress_merge.sv",
            "build/eco/tree/rtl/top/pfe_egress_station.sv",
            "build/eco/tree/rtl/top/pfe_ingress_port.sv",
            "build/eco/tree/rtl/top/pfe_packet_parser.sv",
            "build/eco/tree/rtl/top/pfe_partition_tap.sv",
            "build/eco/tree/rtl/top/pfe_sector_router.sv",
            "build/eco/tree/rtl/top/pfe_spine_station.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.94, "target_ns": 0.94}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "kilifi_pfe_tb", "files": ["build/eco/tree/tb/kilifi_pfe_tb.sv"], "inc": [], "data": ["tests/cases/kilifi_pfe", "tests/cases/eco/kilifi_pfe"],
            "seconds": 40, "plusargs": ["+test=workload",
                         "+test=packed_start",
                         "+test=packed_end",
                         "+test=burst",
                         "+test=frames",
                         "+test=gaps",
                         "+test=reset +verilator+rand+reset+2 +verilator+seed+11",
                         "+test=merge",
                         "+test=aging",
                         "+test=rate",
                         "+cases=eco +test=rcs_gate",
                         "+cases=eco +test=rcs_gate_order +verilator+rand+reset+2 +verilator+seed+13"]},
  "spec": "doc/specification.rst",
  "model": "build/eco/tree/model/pfe_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "pfe_sector"],
  "platform": "asap7",
  "flow": {"config": "build/eco/tree/flow/kilifi_pfe/config.mk", "sdc": ["constraints/kilifi_pfe/func.sdc"]},
  "goal": {"figure": "bench_max_grid_out_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
