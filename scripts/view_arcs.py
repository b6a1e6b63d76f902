#!/usr/bin/env python3
"""Selected arcs of a revision's functional Liberty views, for the integration notes' table.

Usage: view_arcs.py SLOW.lib TYP.lib FAST.lib

Prints, for each view, in ns: cir_data setup and hold to clk_core (the largest of any bit and either edge), clk_core
to cir_ready at 10 fF and clk_host to rec_data at 20 fF (the slowest bit and edge, interpolated in the load table),
rec_ready setup to clk_host, and the clock insertion delays (min_clock_tree_path and max_clock_tree_path, first
table entry). Stops on a view that lacks any of them.
"""
import re
import sys


def pins(text):
    """Each pin's name and its text up to the next pin"""
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def timings(body):
    """Each timing group of a pin: related pin, timing type, and its tables by name"""
    for match in re.finditer(r'timing\s*\(\s*\)\s*\{', body):
        depth, position = 1, match.end()
        while depth and position < len(body):
            depth += {'{': 1, '}': -1}.get(body[position], 0)
            position += 1
        group = body[match.end():position]
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?', group)
        kind = re.search(r'timing_type\s*:\s*(\w+)', group)
        tables = {}
        for table in re.finditer(r'(\w+)\s*\(\s*\w*\s*\)\s*\{([^{}]*)\}', group):
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', table.group(2))
            values = re.search(r'values\s*\(\s*"([^"]*)"', table.group(2))
            if values:
                tables[table.group(1)] = ([float(x) for x in index.group(1).split(',')] if index else None,
                                          [float(x) for x in values.group(1).split(',')])
        yield (related.group(1) if related else None), (kind.group(1) if kind else None), tables


def at_load(table, load):
    """A load-indexed table's value at load (pF), linear between entries"""
    index, values = table
    if index is None:
        return values[0]
    for i in range(len(index) - 1):
        if index[i] <= load <= index[i + 1]:
            return values[i] + (values[i + 1] - values[i]) * (load - index[i]) / (index[i + 1] - index[i])
    raise ValueError(f'load {load} outside the table {index}')


def arcs(path):
    text = open(path).read()
    found = {}

    def keep(key, value):
        found[key] = max(found.get(key, value), value)

    for name, body in pins(text):
        base = re.sub(r'\[\d+\]$', '', name)
        for related, kind, tables in timings(body):
            if base == 'cir_data' and related == 'clk_core' and kind in ('setup_rising', 'hold_rising'):
                keep(f'cir_data {kind[:-7]}', max(at_load(tables[t], 0) for t in ('rise_constraint', 'fall_constraint')))
            if base == 'rec_ready' and related == 'clk_host' and kind == 'setup_rising':
                keep('rec_ready setup', max(at_load(tables[t], 0) for t in ('rise_constraint', 'fall_constraint')))
            if base == 'cir_ready' and related == 'clk_core' and kind == 'rising_edge':
                keep('clk_core to cir_ready, 10 fF', max(at_load(tables[t], 0.010) for t in ('cell_rise', 'cell_fall')))
            if base == 'rec_data' and related == 'clk_host' and kind == 'rising_edge':
                keep('clk_host to rec_data, 20 fF', max(at_load(tables[t], 0.020) for t in ('cell_rise', 'cell_fall')))
            if kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                found[f'{name} {kind[:3]} insertion'] = min(t[1][0] for t in tables.values())
    wanted = ['cir_data setup', 'cir_data hold', 'clk_core to cir_ready, 10 fF', 'rec_ready setup',
              'clk_host to rec_data, 20 fF', 'clk_core min insertion', 'clk_core max insertion',
              'clk_host min insertion', 'clk_host max insertion']
    missing = [key for key in wanted if key not in found]
    if missing:
        sys.exit(f'{path}: no {", ".join(missing)}')
    return [(key, found[key]) for key in wanted]


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        print(path)
        for key, value in arcs(path):
            print(f'  {key:32s} {value:7.2f}')


if __name__ == '__main__':
    main()
