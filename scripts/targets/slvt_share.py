# ============================================================================
# slvt_share.py - SLVT share of the standard cells at each level
# ============================================================================

import collections
import os
import re
import sys

LIMIT = 25.0
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def database_cells(path):
    # odb comes with openroad -python
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return block.getName(), collections.Counter(inst.getMaster().getName() for inst in block.getInsts())


def netlist_cells(path):
    # Cells of every module, expanded from the module that no other instantiates
    modules = {}
    module = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1].split("(")[0]
                modules[module] = collections.Counter()
            elif words[0] == "endmodule":
                module = None
            elif module and len(words) >= 2 and re.match(r"[A-Za-z_\\]", words[0]) and words[0] not in (
                    "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"):
                if words[1].startswith("(") or words[1].startswith("#"):
                    continue
                if "(" in line:
                    modules[module][words[0]] += 1
    used = {child for counts in modules.values() for child in counts if child in modules}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top modules: {' '.join(tops)}")

    def expand(name):
        total = collections.Counter()
        for child, count in modules[name].items():
            if child in modules:
                for cell, inner in expand(child).items():
                    total[cell] += count * inner
            else:
                total[child] += count
        return total

    return tops[0], expand(tops[0])


failed = 0
for path in sys.argv[1:]:
    if not os.path.isfile(path):
        print(f"FAIL slvt: no database or netlist at {path}")
        failed += 1
        continue
    level, counts = database_cells(path) if path.endswith(".odb") else netlist_cells(path)
    cells = sum(count for cell, count in counts.items() if KIT_CELL.search(cell) and not cell.startswith(PHYSICAL))
    slvt = sum(count for cell, count in counts.items() if cell.endswith("_ASAP7_75t_SL") and not cell.startswith(PHYSICAL))
    if cells == 0:
        print(f"FAIL slvt: {path} holds no standard cells")
        failed += 1
        continue
    share = 100.0 * slvt / cells
    passed = share <= LIMIT
    failed += not passed
    print(f"{'pass' if passed else 'FAIL'} {level:10} SLVT {share:5.1f}% ({slvt} of {cells} cells), at most {LIMIT:g}%, {path}")

if not sys.argv[1:]:
    print("FAIL slvt: no database or netlist given")
    failed = 1
sys.exit(1 if failed else 0)
