{
  "top": "pfe_sector",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.94, "target_ns": 0.94}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "pfe_sector_tb", "files": ["tb/pfe_sector_tb.sv"], "inc": [], "data": ["tests/cases/pfe_sector"],
            "seconds": 40, "plusargs": []},
  "spec": "doc/specification.rst",
  "model": "model/pfe_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/pfe_sector/config.mk", "sdc": ["constraints/pfe_sector/func.sdc"]},
  "goal": {"figure": "bench_max_scatter_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
