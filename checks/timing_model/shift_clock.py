import argparse
import re

# Every arc that counts from the clock port moves with the clock's insertion delay: setup margins
# shrink, hold margins and delays grow. The minimum period and the transitions stay.
SIGNS = {'setup_rising': -1, 'hold_rising': 1, 'rising_edge': 1, 'max_clock_tree_path': 1, 'min_clock_tree_path': 1}
TABLES = ('rise_constraint', 'fall_constraint', 'cell_rise', 'cell_fall')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')


def shifted(text, delay):
    lines = []
    timing_type = None
    table = None
    in_values = False
    changed = 0
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        if stripped.startswith('timing()'):
            timing_type = None
        elif stripped.startswith('timing_type :'):
            timing_type = stripped.split(':')[1].strip(' ;')
        elif stripped.split('(')[0] in TABLES:
            table = stripped.split('(')[0]
        elif stripped.split('(')[0] in ('rise_transition', 'fall_transition'):
            table = None
        if stripped.startswith('values(') and table and timing_type in SIGNS:
            in_values = True
        if in_values:
            sign = SIGNS[timing_type]
            line = re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(
                lambda number: f'{float(number.group()) + sign * delay:.2f}', quoted.group()), line)
            changed += 1
            if stripped.endswith(');'):
                in_values = False
                table = None
        lines.append(line)
    return ''.join(lines), changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('model')
    parser.add_argument('output')
    parser.add_argument('--delay', type=float, default=25.0)
    arguments = parser.parse_args()
    text, changed = shifted(open(arguments.model).read(), arguments.delay)
    if not changed:
        raise SystemExit(f'{arguments.model}: no table to shift')
    open(arguments.output, 'w').write(text)
    print(f'{arguments.output}: {changed} table lines moved by {arguments.delay} ps of clock insertion delay')


if __name__ == '__main__':
    main()
