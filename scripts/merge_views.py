#!/usr/bin/env python3
"""Join the lane's func and capture timing views of one corner into one view.

The func view (test_mode 0) carries every arc on core_clk. The capture view
(test_mode 1, scan_en free) carries the arcs that the stagger groups' test
clocks give the scan ports and the datapath ports. The joined view keeps the
func view whole, adds each capture timing group whose related pin is a test
clock to its pin, and takes the test clock pins themselves (clock attribute
and clock tree arcs) from the capture view. At the top the test clocks are
held low in func and mbist, so their arcs time nothing there, and in shift
and capture the scan ports are timed on the clocks that shift them.

Usage: merge_views.py FUNC.lib CAPTURE.lib OUT.lib

Stops on anything it does not expect: differing headers or table templates,
a pin in one view only, a timing group without a related pin, or a test clock
arc already present in the func view.
"""

import re
import sys

TEST_CLOCK = re.compile(r'^test_clk_\d+$')


def fail(message):
    sys.exit(f"merge_views.py: {message}")


def braces(line):
    """Net brace count of a line, outside quoted strings."""
    count = 0
    quoted = False
    for char in line:
        if char == '"':
            quoted = not quoted
        elif not quoted and char == '{':
            count += 1
        elif not quoted and char == '}':
            count -= 1
    return count


def block_end(lines, start):
    """Index of the line that closes the group opened on lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += braces(lines[index])
        if depth == 0:
            return index
    fail(f"group at line {start + 1} is not closed")


def parse(path):
    with open(path) as handle:
        lines = handle.read().split('\n')
    cells = [i for i, line in enumerate(lines) if re.match(r'^  cell ?\(', line)]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]
    cell_end = block_end(lines, cell)
    pins = {}
    order = []
    index = cell + 1
    while index < cell_end:
        match = re.match(r'^    pin ?\("?([^")]+)"?\) \{$', lines[index])
        if not match:
            index += 1
            continue
        name = match.group(1)
        end = block_end(lines, index)
        groups = []
        inner = index + 1
        while inner < end:
            if re.match(r'^      timing ?\(\) \{$', lines[inner]):
                group_end = block_end(lines, inner)
                text = lines[inner:group_end + 1]
                related = [re.search(r'related_pin : "([^"]+)"', l) for l in text]
                related = [m.group(1) for m in related if m]
                groups.append((related[0] if related else None, text))
                inner = group_end + 1
            else:
                inner += 1
        pins[name] = {'start': index, 'end': end, 'groups': groups}
        order.append(name)
        index = end + 1
    return lines, cell, pins, order


def templates(lines, cell):
    """The header up to the cell, less the library's name and comments."""
    header = [l for l in lines[:cell] if not l.startswith('library') and '/*' not in l]
    return '\n'.join(header)


def main():
    if len(sys.argv) != 4:
        fail("usage: merge_views.py FUNC.lib CAPTURE.lib OUT.lib")
    func_path, capture_path, out_path = sys.argv[1:]
    func_lines, func_cell, func_pins, order = parse(func_path)
    capture_lines, capture_cell, capture_pins, _ = parse(capture_path)

    if templates(func_lines, func_cell) != templates(capture_lines, capture_cell):
        fail("the views' headers or table templates differ")
    if set(func_pins) != set(capture_pins):
        only = sorted(set(func_pins) ^ set(capture_pins))
        fail(f"pins in one view only: {', '.join(only[:5])}")

    added = 0
    clock_pins = 0
    replace = {}
    for name in order:
        func_pin = func_pins[name]
        capture_pin = capture_pins[name]
        for related, text in func_pin['groups'] + capture_pin['groups']:
            if related is None and not TEST_CLOCK.match(name) and name != 'core_clk':
                fail(f"pin {name}: a timing group without a related pin")
        if any(related and TEST_CLOCK.match(related) for related, _ in func_pin['groups']):
            fail(f"pin {name}: the func view already has a test clock arc")
        if TEST_CLOCK.match(name):
            block = capture_lines[capture_pin['start']:capture_pin['end'] + 1]
            if not any('clock : true' in line for line in block):
                fail(f"pin {name}: no clock attribute in the capture view")
            replace[name] = block
            clock_pins += 1
            continue
        extra = [text for related, text in capture_pin['groups']
                 if related and TEST_CLOCK.match(related)]
        if extra:
            block = func_lines[func_pin['start']:func_pin['end']]
            for text in extra:
                block.extend(text)
            block.append(func_lines[func_pin['end']])
            replace[name] = block
            added += len(extra)

    if clock_pins != 4:
        fail(f"{clock_pins} test clock pins, expected 4")
    if added == 0:
        fail("the capture view gives no arc on a test clock")

    out = []
    index = 0
    starts = {func_pins[name]['start']: name for name in replace}
    while index < len(func_lines):
        if index in starts:
            name = starts[index]
            out.extend(replace[name])
            index = func_pins[name]['end'] + 1
            continue
        line = func_lines[index]
        out.append(line)
        if index == 0:
            out.append(f'  /* Generated by scripts/merge_views.py from the func and capture '
                       f'views: {added} timing groups on the test clocks added. */')
        index += 1

    with open(out_path, 'w') as handle:
        handle.write('\n'.join(out))
    print(f"{out_path}: {added} timing groups on the test clocks added to "
          f"{len(replace) - clock_pins} pins, {clock_pins} test clock pins")


if __name__ == '__main__':
    main()
