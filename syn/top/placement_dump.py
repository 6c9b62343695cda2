# Dump the placement before routing, in the layout of a nextpnr JSON netlist
import json
import os

cells = {}
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    location = ctx.getBelLocation(cell.bel)
    attributes = {"NEXTPNR_BEL": f"X{location.x}/Y{location.y}/{location.z}"}
    if "src" in cell.attrs:
        attributes["src"] = str(cell.attrs["src"])
    cells[name] = {"type": cell.type, "attributes": attributes}

with open(os.environ.get("PLACEMENT_OUT", "placed.json"), "w") as handle:
    json.dump({"modules": {"levanter_top": {"cells": cells}}}, handle)
print(f"placement: {len(cells)} placed cells written")
