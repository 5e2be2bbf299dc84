#!/usr/bin/env python3
"""Load at which each cell output of a Liberty file reaches a given transition.

usage: drive_limits.py LIBERTY SLEW_NS [INPUT_SLEW_NS]

Prints one line per output pin, "cell pin load_pF", with the smallest load over the pin's rise and fall transition
tables at which the output transition reaches SLEW_NS, for an input transition of INPUT_SLEW_NS (default 0.3 ns,
interpolated between the table's rows). A pin whose tables never reach SLEW_NS prints its largest table load. The ECO
scripts read it to judge how much more load a frozen driver can take (eco/eco_common.tcl, size_eco_drivers).
"""
import re
import sys


def interpolate(x, xs, ys):
    if x <= xs[0]:
        return ys[0]
    for i in range(len(xs) - 1):
        if xs[i] <= x <= xs[i + 1]:
            return ys[i] + (x - xs[i]) * (ys[i + 1] - ys[i]) / (xs[i + 1] - xs[i])
    return ys[-1]


def load_at(slew, input_slew, index_1, index_2, rows):
    # Transition against load at the given input transition
    column = [interpolate(input_slew, index_1, [row[j] for row in rows]) for j in range(len(index_2))]
    for j in range(len(index_2) - 1):
        if column[j] <= slew <= column[j + 1]:
            return index_2[j] + (slew - column[j]) * (index_2[j + 1] - index_2[j]) / (column[j + 1] - column[j])
    return index_2[0] if slew < column[0] else index_2[-1]


def numbers(text):
    return [float(value) for value in text.replace('\\', '').replace('"', '').split(',') if value.strip()]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    slew = float(sys.argv[2])
    input_slew = float(sys.argv[3]) if len(sys.argv) == 4 else 0.3
    cells = list(re.finditer(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text))
    if not cells:
        sys.exit('drive_limits: no cell in ' + sys.argv[1])
    printed = 0
    for n, cell in enumerate(cells):
        body = text[cell.end():cells[n + 1].start() if n + 1 < len(cells) else len(text)]
        pins = list(re.finditer(r'\n\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body))
        for m, pin in enumerate(pins):
            pin_body = body[pin.end():pins[m + 1].start() if m + 1 < len(pins) else len(body)]
            if not re.search(r'direction\s*:\s*"?output', pin_body):
                continue
            loads = []
            for table in re.finditer(r'(rise|fall)_transition\s*\([^)]*\)\s*\{\s*index_1\s*\(([^)]*)\);\s*'
                                     r'index_2\s*\(([^)]*)\);\s*values\s*\(([^;]*)\);', pin_body):
                index_1 = numbers(table.group(2))
                index_2 = numbers(table.group(3))
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table.group(4))]
                if len(rows) != len(index_1) or any(len(row) != len(index_2) for row in rows):
                    sys.exit('drive_limits: malformed table in %s/%s' % (cell.group(1), pin.group(1)))
                loads.append(load_at(slew, input_slew, index_1, index_2, rows))
            if loads:
                print('%s %s %.6f' % (cell.group(1), pin.group(1), min(loads)))
                printed += 1
    if printed == 0:
        sys.exit('drive_limits: no output transition table in ' + sys.argv[1])


if __name__ == '__main__':
    main()
