import math
import os
import re
import sys

import odb

UTILIZATION = 0.53
ASPECT = 2.0
BANK_MASTER = "fakeram_256x64"
COLUMN_MASTER = "fakeram7_64x256"
BANK_CHANNEL = 10.0
HOLD_BUFFERS_PER_INPUT = 5
WRITE_WORD_AREA = 15.0
KEEPOUT_DENSITY = 0.6

# 2.16 um is a whole number of rows (0.27), sites (0.054) and M4 and M5 tracks (0.048), so macros flush with
# the core edges land on rows and tracks. The margin keeps the pins at the die edge clear of the core's straps.
OUTLINE_GRID = 2.16
TRACK_GRID = 0.048
CORE_MARGIN = 4.32


def fail(message):
    print(message, file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(1)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def master_area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def find_master(db, name):
    master = db.findMaster(name)
    if master is None:
        fail(f"floorplan: master {name} not found")
    return master


def macros(block, master_name, group):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != master_name:
            continue
        match = re.search(group + r"\\?\[(\d+)\\?\]", inst.getName())
        if match is None:
            fail(f"floorplan: {inst.getName()} has no {group} index")
        found[int(match.group(1))] = inst
    return found


def signal_pins(master, direction=None):
    count = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if direction is None or mterm.getIoType() == direction:
            count += 1
    return count


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-6) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-6) * grid, 4)


def row_halo():
    if "MACRO_ROWS_HALO_X" not in os.environ:
        fail("floorplan: MACRO_ROWS_HALO_X is not set")
    return float(os.environ["MACRO_ROWS_HALO_X"])


def flop_area(db, block):
    return master_area(block, find_master(db, "SDFHx1_ASAP7_75t_R"))


def buffer_area(db, block):
    return master_area(block, find_master(db, "BUFx2_ASAP7_75t_R"))


def scan_growth(db, block):
    # the scan swap after the floorplan grows every flop, so the outline counts the scan flops' area
    growth = 0.0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", name)
        if match:
            scan = find_master(db, f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
            growth += master_area(block, scan) - master_area(block, inst.getMaster())
    return growth


def pin_cells(db, block, master):
    # a register at every output and at every input but the write data, and the hold buffers at every input
    inputs = 0
    registers = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if mterm.getIoType() == "INPUT":
            inputs += 1
            if not mterm.getName().startswith("wd_in"):
                registers += 1
        else:
            registers += 1
    return registers * flop_area(db, block) + inputs * HOLD_BUFFERS_PER_INPUT * buffer_area(db, block)


def column_buffer_strip(db, block, master):
    return pin_cells(db, block, master) / (KEEPOUT_DENSITY * microns(block, master.getHeight()))


def bank_channel_density(db, block, master):
    # the write word is formed in the channel from the read register, an estimate of two saturating subtractions
    cells = 2 * (pin_cells(db, block, master) + WRITE_WORD_AREA)
    rows = BANK_CHANNEL - 2 * row_halo()
    return cells / (rows * microns(block, master.getHeight()))


def outline(db, block, out):
    bank = find_master(db, BANK_MASTER)
    column = find_master(db, COLUMN_MASTER)
    # area at 53%
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macro_area += master_area(block, inst.getMaster())
        else:
            cell_area += master_area(block, inst.getMaster())
    cell_area += scan_growth(db, block)

    core_area = (cell_area + macro_area) / UTILIZATION
    height = snap(math.sqrt(core_area / ASPECT), OUTLINE_GRID)
    width = snap(height * ASPECT, OUTLINE_GRID)
    print(f"floorplan: cells {cell_area:.0f} um2 with scan, macros {macro_area:.0f} um2, "
          f"{UTILIZATION:.0%} at 2:1 gives a core of {width} x {height} um")

    # least width of the north edge: four bank pairs with their channels, and the middle column that takes the
    # pins above and the two column buffers side by side below, each with the strip of its pin cells on its
    # outer edge
    bank_width = microns(block, bank.getWidth())
    pair = 2 * bank_width + BANK_CHANNEL
    strip = column_buffer_strip(db, block, column)
    middle = 2 * (microns(block, column.getWidth()) + strip)
    needed = 4 * pair + middle
    print(f"floorplan: the north edge needs {needed:.2f} um: four pairs of {pair:.2f} (two banks of {bank_width} "
          f"and a channel of {BANK_CHANNEL:g}), middle column {middle:.2f} (two buffers of "
          f"{microns(block, column.getWidth())} with pin strips of {strip:.2f})")
    if width < needed:
        # the aspect gives way: the core takes the least width, and its height is rounded up so that the cells
        # and macros take no more than 53%
        width = snap_up(needed, OUTLINE_GRID)
        height = snap_up(core_area / width, OUTLINE_GRID)
        print(f"floorplan: the core widens to {width} um for the north edge, and its height of {height} um keeps "
              f"the cells and macros within {UTILIZATION:.0%}, an aspect of {width / height:.2f}:1")
    print(f"floorplan: core {width} x {height} um at {100 * (cell_area + macro_area) / (width * height):.1f}%")
    if height < microns(block, bank.getHeight() + column.getHeight()):
        fail(f"floorplan: core height {height} um holds no column buffer below the banks")

    die_width = round(width + 2 * CORE_MARGIN, 4)
    die_height = round(height + 2 * CORE_MARGIN, 4)
    with open(out, "w") as tcl:
        tcl.write(f"set ::env(DIE_AREA) {{0 0 {die_width} {die_height}}}\n")
        tcl.write(f"set ::env(CORE_AREA) {{{CORE_MARGIN} {CORE_MARGIN} {round(die_width - CORE_MARGIN, 4)} "
                  f"{round(die_height - CORE_MARGIN, 4)}}}\n")


def placement(db, block, out):
    core = block.getCoreArea()
    left = microns(block, core.xMin())
    right = microns(block, core.xMax())
    bottom = microns(block, core.yMin())
    top = microns(block, core.yMax())
    site = microns(block, block.getRows()[0].getSite().getWidth())

    banks = macros(block, BANK_MASTER, "gen_bank")
    buffers = macros(block, COLUMN_MASTER, "gen_buffer")
    if sorted(banks) != list(range(8)) or sorted(buffers) != list(range(2)):
        fail(f"floorplan: expected banks 0..7 and buffers 0..1, found {sorted(banks)} and {sorted(buffers)}")

    bank = banks[0].getMaster()
    column = buffers[0].getMaster()
    bank_width = microns(block, bank.getWidth())
    bank_height = microns(block, bank.getHeight())
    column_width = microns(block, column.getWidth())
    column_height = microns(block, column.getHeight())

    density = bank_channel_density(db, block, bank)
    if density > KEEPOUT_DENSITY:
        fail(f"floorplan: bank channel of {BANK_CHANNEL} um starts at {100 * density:.0f}%")
    print(f"floorplan: bank channel of {BANK_CHANNEL} um starts at {100 * density:.0f}% with its registers, "
          f"write word and hold buffers")

    commands = []
    keepouts = []

    def place(inst, x, y, orientation):
        commands.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x} {y}}} -orientation {orientation}")

    # bank pairs
    # flush with the north edge, the west group from the west edge and the east group from the east edge
    y = round(top - bank_height, 4)
    x = left
    for pair in (0, 1):
        place(banks[pair], x, y, "MY")
        channel = x + bank_width
        x = snap_up(channel + BANK_CHANNEL, site)
        keepouts.append((channel, y, x, top))
        place(banks[4 + pair], x, y, "R0")
        x = snap_up(x + bank_width, site)
    x = right
    for pair in (3, 2):
        x = snap_down(x - bank_width, site)
        place(banks[4 + pair], x, y, "R0")
        channel = x
        x = snap_down(channel - BANK_CHANNEL - bank_width, site)
        keepouts.append((x + bank_width, y, channel, top))
        place(banks[pair], x, y, "MY")

    # column buffers
    # back to back in the middle of the core with their pins facing the lanes, and low enough that their pin
    # strips pass under the bank pairs
    centre = snap((left + right) / 2, site)
    west = round(centre - snap_up(column_width, site), 4)
    y = min((bottom + top - column_height) / 2, top - bank_height - row_halo() - column_height)
    y = snap_down(y, TRACK_GRID)
    place(buffers[0], west, y, "R0")
    place(buffers[1], centre, y, "MY")
    strip = column_buffer_strip(db, block, column)
    keepouts.append((west - strip, y, west, y + column_height))
    keepouts.append((centre + column_width, y, centre + column_width + strip, y + column_height))
    print(f"floorplan: column buffer pin strips {strip:.1f} um")

    # the keep-outs hold other logic out of the bank channels and the buffers' pin strips
    with open(out, "w") as tcl:
        for command in commands:
            tcl.write(command + "\n")
        for x0, y0, x1, y1 in keepouts:
            tcl.write(f"create_blockage -region {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}} "
                      f"-max_density {int(100 * KEEPOUT_DENSITY)}\n")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("outline", "macros"):
        fail("usage: floorplan.py outline|macros DATABASE TCL")
    db, block = load(sys.argv[2])
    if sys.argv[1] == "outline":
        outline(db, block, sys.argv[3])
    else:
        placement(db, block, sys.argv[3])


if __name__ == "__main__":
    main()
