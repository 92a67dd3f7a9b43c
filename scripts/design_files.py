#!/usr/bin/env python3
"""Writes designs/*.json from the RTL and bench file lists (python3 scripts/design_files.py; --check compares)."""
import glob
import json
import os
import sys

COMMON = ["rtl/cta_pkg.sv", "rtl/cta_clock_gate.sv"]
OWN = {
    "cta_slice": ["rtl/cta_sram_128x64.sv"] + sorted(glob.glob("rtl/slice_*.sv")) + ["rtl/cta_slice.sv"],
    "cta_elig": ["rtl/cta_sram_64x64.sv"] + sorted(glob.glob("rtl/elig_*.sv")) + ["rtl/cta_elig.sv"],
    "cta_top": ["rtl/cta_sync.sv", "rtl/cta_reset_sync.sv"] + sorted(glob.glob("rtl/top_*.sv")) + ["rtl/cta_top.sv"],
}
BENCH = ["tb/cta_tb_pkg.sv", "tb/cta_scoreboard_pkg.sv", "tb/cta_pipeline_pkg.sv", "tb/cta_buffer_pkg.sv",
         "tb/cta_egress_pkg.sv", "tb/cta_env_pkg.sv", "tb/cta_ahb_master.sv", "tb/cta_tb.sv"]
CASES = sorted(os.path.basename(name)[:-4] for name in glob.glob("tests/cases/*.hex"))
RUNS = ["+test=workload", "+test=latency", "+test=decisions +cases=" + ",".join(CASES), "+test=collide", "+test=saf", "+test=limits",
        "+test=config", "+test=reset", "+test=credits", "+test=mixing", "+test=random", "+test=merge"]
CLOCKS = {
    "cta_top": [{"port": "clk", "period_ns": 1.0667, "target_ns": 1.0667},
                {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}],
    "cta_slice": [{"port": "clk", "period_ns": 1.0667, "target_ns": 1.0667}],
    "cta_elig": [{"port": "clk", "period_ns": 1.0667, "target_ns": 1.0667}],
}
MACROS = {"cta_top": ["fakeregfile_128x64", "fakeregfile_64x64", "cta_slice", "cta_elig"], "cta_slice": ["fakeregfile_128x64"],
          "cta_elig": ["fakeregfile_64x64"]}
INSTANCE = {"cta_slice": "dut.u_slice0", "cta_elig": "dut.u_elig"}


def design(level):
    everything = COMMON + OWN["cta_slice"] + OWN["cta_elig"] + OWN["cta_top"]
    own = COMMON + OWN[level] if level != "cta_top" else everything
    bench = {"top": "cta_tb", "files": BENCH, "inc": [], "data": ["tests/cases"], "seconds": 40,
             "plusargs": RUNS}
    if level in INSTANCE:
        rest = [name for name in everything if name not in own]
        bench = dict(bench, files=rest + BENCH, instance=INSTANCE[level])
    reset = {"port": "rst_n", "active": "low", "sync": level != "cta_top"}
    result = {
        "top": level,
        "files": own,
        "inc": [],
        "clocks": CLOCKS[level],
        "reset": reset,
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": "model/cta_model.py",
        "macros": MACROS[level],
        "platform": "asap7",
        "flow": {"config": f"flow/{level}/config.mk", "sdc": [f"constraints/{level}.func.sdc"]},
        "goal": {"figure": "cells", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if level == "cta_top":
        result["more_resets"] = [{"port": "hresetn", "active": "low"}]
    return result


def main():
    stale = []
    for level in OWN:
        text = json.dumps(design(level), indent=1) + "\n"
        path = f"designs/{level}.json"
        if "--check" in sys.argv:
            try:
                current = open(path).read()
            except OSError:
                current = ""
            if current != text:
                stale.append(path)
        else:
            with open(path, "w") as stream:
                stream.write(text)
    if stale:
        print("out of date:", " ".join(stale))
        sys.exit(1)


main()
