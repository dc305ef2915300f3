# Block RAM sites, run by nextpnr-ecp5 --pre-place
#
# Left alone, HeAP legalized the block RAMs wherever a site was free: a
# classifier table's two halves landed 60 columns apart, the policer spread
# over the whole width of a row and a port's buffers sat beside another pair.
# The wires between them congested the middle of the die. Each unit's RAMs
# are therefore fixed in the row nearest its logic, side by side, and each
# AND group of four stride tables keeps its eight RAMs together so that its
# product is made next to them.

# Columns of the four sites of each block in the EBR rows 22, 46, 70 and 82
BLOCKS = [4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114]
COLUMNS = [x + 2 * k for x in BLOCKS for k in range(4)]


def site(row, column):
    return f"X{column}/Y{row}/EBR{(column - BLOCKS[max(i for i, x in enumerate(BLOCKS) if x <= column)]) // 2}"


def span(row, first, count):
    start = COLUMNS.index(first)
    return [site(row, column) for column in COLUMNS[start:start + count]]


def stride(group):
    tables = range(4 * group, min(4 * group + 4, 27))
    return [f"u_classifier.g_stride[{t}].u_table.g_block[{b}].u_block" for t in tables for b in range(2)]


def vectors(field):
    return [f"u_classifier.g_port[{field}].u_vectors.g_block[{b}].u_block" for b in range(8)]


def port(pair, side):
    receive = f"pairs[{pair}].u_port.g_port[{side}].receive"
    return [f"{receive}.capture_fifo.mem.0.0", f"{receive}.capture_fifo.mem.0.1",
            f"{receive}.forward_fifo.mem.0.0", f"{receive}.forward_fifo.mem.0.1",
            f"{receive}.header_fifo.mem.0.0"]


def parser(pair):
    return [f"pairs[{pair}].u_parser.stamp_history.history.g_block[0].u_block"]


ACTIONS = [f"u_classifier.g_actions[{k}].u_actions.g_block[0].u_block" for k in range(4)]
BUDGET = [f"u_capture.policer.u_budget.g_block[{b}].u_block" for b in range(7)]
COUNT = [f"u_capture.policer.u_count.g_block[{b}].u_block" for b in range(9)]
STATS = [f"u_host.stats.g_engine[{e}].ram.0.0" for e in range(8)]

# (cells, row, first column)
PLAN = [
    # Classifier, mostly in the two bottom rows under its logic
    (stride(0), 82, 22), (vectors(0), 82, 40), (stride(1), 82, 58), (vectors(1), 82, 78),
    (stride(2), 82, 96),
    (stride(3), 70, 40), (stride(4), 70, 58), (stride(5), 70, 78),
    (ACTIONS, 46, 40), (stride(6), 46, 49),

    # Ports beside their pins, parsers towards the classifier
    (port(0, 0), 70, 4), (port(0, 1), 70, 15), (parser(0), 46, 33),
    (port(1, 0), 22, 4), (port(1, 1), 22, 15), (parser(1), 46, 31),
    (port(2, 0), 70, 109), (port(2, 1), 46, 105), (parser(2), 46, 69),
    (port(3, 0), 22, 100), (port(3, 1), 22, 111), (parser(3), 46, 71),

    # Capture core, rings and statistics in the top half
    (BUDGET, 22, 58), (COUNT, 22, 75),
    (["u_capture.detail_blocks[0].detail_ram", "u_capture.detail_blocks[1].detail_ram"], 22, 49),
    (["u_ring.capture_fifo.mem.0.0", "u_ring.control.free_mem.0.0", "u_ring.control.next_mem.0.0",
      "u_ring.control.stage_mem.0.0"], 22, 40),
    (["u_ring.record_fifo.mem.0.0", "u_ring.record_fifo.mem.0.1"], 22, 96),
    (STATS, 46, 87),
]

cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

sites = {}
for names, row, first in PLAN:
    for name, bel in zip(names, span(row, first, len(names))):
        if bel in sites.values():
            raise RuntimeError(f"floorplan: site {bel} given twice")
        sites[name] = bel

missing = [name for name in sites if name not in cells]
unplanned = [name for name, cell in cells.items() if cell.type == "DP16KD" and name not in sites]
if missing or unplanned:
    raise RuntimeError(f"floorplan: {len(missing)} planned RAMs not in the netlist {missing[:2]}, "
                       f"{len(unplanned)} RAMs without a site {unplanned[:2]}")

for name, bel in sites.items():
    ctx.bindBel(bel, cells[name], STRENGTH_USER)

# Cells kept in a box: (region, x0, y0, x1, y1, name prefixes)
REGIONS = []
constrained = 0
for region, x0, y0, x1, y1, prefixes in REGIONS:
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    for name, cell in cells.items():
        if name.startswith(prefixes) and cell.type in ("TRELLIS_COMB", "TRELLIS_FF"):
            ctx.constrainCellToRegion(name, region)
            constrained += 1
if REGIONS and constrained == 0:
    raise RuntimeError("floorplan: no cell matched a region")
print(f"floorplan: {len(sites)} block RAMs placed, {constrained} cells in regions")
