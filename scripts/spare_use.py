#!/usr/bin/env python3
"""Spare cells used and left, by group, in a final database."""

# Run as: openroad -python -exit scripts/spare_use.py LEVEL=FINAL.odb [LEVEL=FINAL.odb ...]
import re
import sys

import odb

rows = []
for argument in sys.argv[1:]:
    level, path = argument.split("=", 1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    groups = {}
    for inst in block.getInsts():
        match = re.match(r"(spare_g\d+)_(.+)", inst.getName())
        if not match or match.group(2).startswith("tie"):
            continue
        driven = any(iterm.getNet() is not None for iterm in inst.getITerms() if iterm.isOutputSignal())
        used, left = groups.setdefault(match.group(1), ([], []))
        (used if driven else left).append(match.group(2))
    if not groups:
        print(f"spare use: FAIL {path} has no spare cells")
        sys.exit(1)
    used_cells = [f"{group}_{cell}" for group in sorted(groups) for cell in groups[group][0]]
    counts = {}
    for group in sorted(groups):
        counts.setdefault(len(groups[group][1]), []).append(group)
    left = ", ".join(f"{len(names)} with {count}" if len(names) > 1 else f"{names[0]} with {count}"
                     for count, names in sorted(counts.items(), reverse=True))
    rows.append((level, len(groups), " ".join(used_cells) or "none", left))
    print(f"spare use: {level}: {len(groups)} groups, {len(used_cells)} spares used, "
          f"{sum(len(left) for _, left in groups.values())} gates and flops left", flush=True)

# One row a level: the spares used, and the gates and flop left in each group
print(".. list-table::\n   :header-rows: 1\n   :widths: 18 10 32 40\n")
print("   * - Level\n     - Groups\n     - Used\n     - Gates and flop left, by group")
for level, count, used, left in rows:
    print(f"   * - ``{level}``\n     - {count}\n     - {used}\n     - {left}")
