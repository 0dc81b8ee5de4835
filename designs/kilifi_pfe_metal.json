{
  "top": "kilifi_pfe",
  "files": ["build/metal/tree/rtl/common/pfe_clock_gate.sv",
            "build/metal/tree/rtl/common/pfe_fifo.sv",
            "build/metal/tree/rtl/common/pfe_reset_pipe.sv",
            "build/metal/tree/rtl/sram/pfe_sram_256x128.sv",
            "build/metal/tree/rtl/sram/pfe_sram_256x32.sv",
            "build/metal/tree/rtl/sram/pfe_sram_256x64.sv",
            "build/metal/tree/rtl/sector/pfe_allocator.sv",
            "build/metal/tree/rtl/sector/pfe_config.sv",
            "build/metal/tree/rtl/sector/pfe_encode_sequencer.sv",
            "build/metal/tree/rtl/sector/pfe_formatter.sv",
            "build/metal/tree/rtl/sector/pfe_initializer.sv",
            "build/metal/tree/rtl/sector/pfe_matrix_array.sv",
            "build/metal/tree/rtl/sector/pfe_output_stage.sv",
            "build/metal/tree/rtl/sector/pfe_relu_max.sv",
            "build/metal/tree/rtl/sector/pfe_scatter.sv",
            "build/metal/tree/rtl/sector/pfe_sector.sv",
            "build/metal/tree/rtl/top/kilifi_pfe.sv",
            "build/metal/tree/rtl/top/pfe_cosine_table.sv",
            "build/metal/tree/rtl/top/pfe_doppler_correction.sv",
            "build/metal/tree/rtl/top/pfe_egress_merge.sv",
            "build/metal/tree/rtl/top/pfe_egress_station.sv",
            "build/metal/tree/rtl/top/pfe_ingress_port.sv",
            "build/metal/tree/rtl/top/pfe_packet_parser.sv",
            "build/metal/tree/rtl/top/pfe_partition_tap.sv",
            "build/metal/tree/rtl/top/pfe_sector_router.sv",
            "build/metal/tree/rtl/top/pfe_spine_station.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.94, "target_ns": 0.94}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "kilifi_pfe_tb", "files": ["build/metal/tree/tb/kilifi_pfe_tb.sv"], "inc": [], "data": ["tests/cases/metal/kilifi_pfe"],
            "seconds": 40, "plusargs": ["+cases=metal +test=workload",
                         "+cases=metal +test=packed_start",
                         "+cases=metal +test=packed_end",
                         "+cases=metal +test=burst",
                         "+cases=metal +test=frames",
                         "+cases=metal +test=gaps",
                         "+cases=metal +test=reset +verilator+rand+reset+2 +verilator+seed+11",
                         "+cases=metal +test=merge",
                         "+cases=metal +test=aging,rate",
                         "+cases=metal +test=rcs_gate",
                         "+cases=metal +test=rcs_gate_order +verilator+rand+reset+2 +verilator+seed+13",
                         "+cases=metal +test=rounding"]},
  "spec": "doc/specification.rst",
  "model": "build/metal/tree/model/pfe_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "pfe_sector"],
  "platform": "asap7",
  "flow": {"config": "build/metal/tree/flow/kilifi_pfe/config.mk", "sdc": ["constraints/kilifi_pfe/func.sdc"]},
  "goal": {"figure": "bench_max_grid_out_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
