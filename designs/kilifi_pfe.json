{
  "top": "kilifi_pfe",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.94, "target_ns": 0.94}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "kilifi_pfe_tb", "files": ["tb/kilifi_pfe_tb.sv"], "inc": [], "data": ["tests/cases/kilifi_pfe"],
            "seconds": 40, "plusargs": []},
  "spec": "doc/specification.rst",
  "model": "model/pfe_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "pfe_sector"],
  "platform": "asap7",
  "flow": {"config": "flow/kilifi_pfe/config.mk", "sdc": ["constraints/kilifi_pfe/func.sdc"]},
  "goal": {"figure": "bench_max_grid_out_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
