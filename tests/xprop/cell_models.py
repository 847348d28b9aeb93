# ==========================================================================
# cell_models.py  -  ASAP7 cell models for netlist simulation
# ==========================================================================

import os
import pathlib
import re

KIT_FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS     = ["R", "L", "SL"]


class ModelError(Exception):
    pass


def kit_verilog_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ModelError("FLOW_HOME is not set")
    directory = pathlib.Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    if not directory.is_dir():
        raise ModelError(f"no kit cell models in {directory}")
    return directory


def build_cell_library(work_dir):
    # The kit ships Verilog for the RVT cells only. The LVT and SLVT cells have
    # the same functions and pins, so their modules are the RVT text renamed.
    directory = kit_verilog_dir()
    work_dir = pathlib.Path(work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    library = work_dir / "asap7_cells.v"

    texts = []
    for family in KIT_FAMILIES:
        sources = sorted(directory.glob(f"asap7sc7p5t_{family}_RVT_TT_*.v"))
        if len(sources) != 1:
            raise ModelError(f"expected one {family} RVT model file in {directory}, found {len(sources)}")
        texts.append(sources[0].read_text())

    pattern = re.compile(r"\b(\w+)_ASAP7_75t_R\b")
    with open(library, "w") as output:
        for flavour in FLAVOURS:
            for text in texts:
                output.write(pattern.sub(lambda match: f"{match.group(1)}_ASAP7_75t_{flavour}", text))
                output.write("\n")

    return [library]
