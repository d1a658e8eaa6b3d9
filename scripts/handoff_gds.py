#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py : partition layouts and SRAM names in the top's GDS
# ============================================================================

import argparse
import sys

import klayout.db as db


def own_content(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes, cell.child_instances(), cell.bbox()


def instance_counts(layout, cell):
    counts = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


def read_layout(path, failures):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        failures.append(f"{path} cannot be read: {error}")
        return None
    return layout


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off GDS of both levels.")
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-gds", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--partitions", type=int, required=True, help="instances of the partition in the top")
    parser.add_argument("--macro", required=True, help="cell that the integrator supplies")
    parser.add_argument("--macros", type=int, required=True, help="instances of that cell in the top")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    failures = []
    lines = []

    # Partition on its own
    partition_layout = read_layout(options.partition_gds, failures)
    partition_content = None
    if partition_layout is not None:
        tops = [cell.name for cell in partition_layout.top_cells()]
        if tops != [options.partition]:
            failures.append(f"{options.partition_gds} has the top cells {tops}, not {options.partition} alone")
        cell = partition_layout.cell(options.partition)
        if cell is not None:
            partition_content = own_content(partition_layout, cell)
            lines.append(f"{options.partition_gds}: cell {options.partition}, {partition_content[0]} shapes, "
                         f"{partition_content[1]} instances, box {partition_content[2]}")

    # Top and what it holds
    top_layout = read_layout(options.top_gds, failures)
    if top_layout is not None:
        tops = [cell.name for cell in top_layout.top_cells()]
        if tops != [options.top]:
            failures.append(f"{options.top_gds} has the top cells {tops}, not {options.top} alone")
        top_cell = top_layout.cell(options.top)
        counts = instance_counts(top_layout, top_cell) if top_cell is not None else {}

        partition = top_layout.cell(options.partition)
        if partition is None:
            failures.append(f"{options.top_gds} holds no cell {options.partition}")
        else:
            content = own_content(top_layout, partition)
            lines.append(f"{options.top_gds}: cell {options.partition}, {content[0]} shapes, "
                         f"{content[1]} instances, box {content[2]}, placed {counts.get(options.partition, 0)} times")
            if content[0] == 0 or content[1] == 0:
                failures.append(f"cell {options.partition} in {options.top_gds} is empty, an abstract and no layout")
            elif partition_content is not None and content != partition_content:
                failures.append(f"cell {options.partition} in {options.top_gds} differs from {options.partition_gds}")
        if counts.get(options.partition, 0) != options.partitions:
            failures.append(f"{options.top} places {options.partition} {counts.get(options.partition, 0)} times, "
                            f"not {options.partitions}")

        # The merge renames a second cell of one name (NAME$1), which the
        # integrator's own cell would then not replace
        stem = options.macro.split("_")[0]
        variants = sorted(cell.name for cell in top_layout.each_cell()
                          if cell.name not in (options.macro, options.partition)
                          and (cell.name.startswith(stem) or cell.name.split("$")[0] in (options.macro, options.partition)))
        if variants:
            failures.append(f"cells {variants} stand beside {options.macro} and {options.partition}")
        macro = top_layout.cell(options.macro)
        if macro is None:
            failures.append(f"{options.top_gds} holds no cell {options.macro}")
        else:
            shapes, children, box = own_content(top_layout, macro)
            state = "empty, to be supplied by the integrator" if shapes == 0 and children == 0 else f"{shapes} shapes"
            lines.append(f"{options.top_gds}: cell {options.macro}, {state}, placed {counts.get(options.macro, 0)} times")
        if counts.get(options.macro, 0) != options.macros:
            failures.append(f"{options.top} places {options.macro} {counts.get(options.macro, 0)} times, "
                            f"not {options.macros}")

    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append("FAIL" if failures else "PASS")
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(f"handoff gds: {line}" for line in lines if line))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
