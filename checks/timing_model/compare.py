import argparse
import os
import sys

import liberty

TOLERANCE = 3.0        # ps, either way
SHARED_ALLOWANCE = 25.0  # ps, pessimistic only, on ports with one net on several inputs of a cell
CLOCK = 'clk_core'
KINDS = {'setup': 'setup_rising', 'hold': 'hold_rising', 'late': 'rising_edge', 'early': 'rising_edge',
         'period': 'minimum_period', 'tree_late': 'max_clock_tree_path', 'tree_early': 'min_clock_tree_path'}
PESSIMISTIC = {'setup': 1, 'hold': 1, 'late': 1, 'early': -1, 'period': 1, 'tree_late': 1, 'tree_early': -1}
CLOCK_KINDS = {'minimum_period': 'period', 'max_clock_tree_path': 'tree_late', 'min_clock_tree_path': 'tree_early'}
SLEW_AXES = {'related_pin_transition', 'constrained_pin_transition', 'input_net_transition'}


def read_reference(path):
    ports = {}
    figures = {}
    shared = {}
    problems = []
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if fields == ['end']:
                    complete = True
                elif fields[0] == 'port' and len(fields) == 3:
                    ports[fields[1]] = fields[2]
                elif fields[0] in KINDS and len(fields) == 5 and fields[2] in ('rise', 'fall'):
                    kind, port, edge, value, other = fields
                    key = (kind, port, edge)
                    value = float(value)
                    sign = PESSIMISTIC[kind]
                    if key not in figures or sign * value > sign * figures[key][0]:
                        figures[key] = (value, other)
                elif fields[0] == 'shared' and len(fields) == 3:
                    shared.setdefault(fields[1], []).append(fields[2])
                elif fields[0] == 'unchecked' and len(fields) == 4:
                    problems.append(f'{fields[1]} {fields[2]} ends at {fields[3]}, which is no register check')
                elif fields[0] == 'through' and len(fields) == 3:
                    problems.append(f'a path runs from {fields[1]} to {fields[2]}, and the check compares no such arc')
                else:
                    raise ValueError
            except (ValueError, IndexError):
                problems.append(f'reference line {number} unparsed: {line.strip()}')
    if not complete:
        problems.append('the reference ends early')
    return ports, figures, shared, problems


def model_arcs(path):
    library = liberty.parse(open(path).read())
    templates = {group.arguments[0]: group for group in library.find('lu_table_template')}
    cells = library.find('cell')
    if len(cells) != 1:
        raise liberty.LibertyError(f'{len(cells)} cells in the library, not one')
    pins = {}
    for pin in cells[0].find('pin'):
        pins[pin.arguments[0]] = pin
    for bus in cells[0].find('bus'):
        for pin in bus.find('pin'):
            pins[pin.arguments[0]] = pin

    arcs = {}
    problems = []
    for name, pin in pins.items():
        for timing in pin.find('timing'):
            timing_type = timing.attributes.get('timing_type', 'combinational')
            related = timing.attributes.get('related_pin', '')
            if name == CLOCK and timing_type == 'min_pulse_width':
                continue
            if name == CLOCK and timing_type in CLOCK_KINDS:
                kind = CLOCK_KINDS[timing_type]
            elif related != CLOCK or timing_type not in ('setup_rising', 'hold_rising', 'rising_edge'):
                problems.append(f'{name} has a {timing_type} arc from "{related}", which is not compared')
                continue
            elif timing_type == 'rising_edge':
                kind = 'early' if 'sdf_cond' in timing.attributes else 'late'
            else:
                kind = 'setup' if timing_type == 'setup_rising' else 'hold'
            for table in timing.groups:
                if table.kind in ('rise_transition', 'fall_transition'):
                    continue
                edge = {'rise_constraint': 'rise', 'fall_constraint': 'fall', 'cell_rise': 'rise',
                        'cell_fall': 'fall'}.get(table.kind)
                if edge is None:
                    problems.append(f'{name} {kind}: table {table.kind} is not compared')
                    continue
                axes, values = liberty.table(table, templates)
                for variable, index in axes:
                    if variable in SLEW_AXES and index[0] != 0.0:
                        problems.append(f'{name} {kind} {edge}: {variable} starts at {index[0]}, not at 0')
                    elif variable == 'total_output_net_capacitance':
                        own = float(pin.attributes.get('capacitance', 'nan'))
                        if abs(index[0] - own) > 0.001:
                            problems.append(f'{name} {kind} {edge}: the first load {index[0]} is not the pin\'s '
                                            f'own {own}')
                    elif variable not in SLEW_AXES:
                        problems.append(f'{name} {kind} {edge}: axis {variable} is not compared')
                if (kind, name, edge) in arcs:
                    problems.append(f'{name} {kind} {edge}: more than one table')
                arcs[(kind, name, edge)] = values[0][0]
    return pins, arcs, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--corner', required=True)
    parser.add_argument('--model', required=True)
    parser.add_argument('--reference', required=True)
    parser.add_argument('--table', required=True)
    arguments = parser.parse_args()
    label = f'timing_model_{arguments.corner}'

    for path in (arguments.model, arguments.reference):
        if not os.path.exists(path):
            print(f'CHECK {label} FAIL no file {path}')
            return 1
    try:
        pins, arcs, problems = model_arcs(arguments.model)
    except liberty.LibertyError as error:
        print(f'CHECK {label} FAIL {arguments.model}: {error}')
        return 1
    ports, figures, shared, reference_problems = read_reference(arguments.reference)
    problems += reference_problems

    # PORTS AND ARCS
    for port, direction in sorted(ports.items()):
        if port not in pins:
            problems.append(f'port {port} is missing from the model')
        elif pins[port].attributes.get('direction') != direction:
            problems.append(f'{port} is an {direction} of the netlist and an '
                            f'{pins[port].attributes.get("direction")} of the model')
    for pin in sorted(set(pins) - set(ports)):
        problems.append(f'{pin} of the model is no port of the netlist')
    for key in sorted(set(figures) - set(arcs)):
        problems.append('missing arc: {1} {0} {2}'.format(*key))
    for key in sorted(set(arcs) - set(figures)):
        problems.append('arc without a path in the netlist: {1} {0} {2}'.format(*key))

    # FIGURES
    rows = []
    worst = {}
    failures = []
    for key in sorted(set(arcs) & set(figures)):
        kind, port, edge = key
        reference, other = figures[key]
        difference = arcs[key] - reference
        pessimism = difference * PESSIMISTIC[kind]
        allowance = SHARED_ALLOWANCE if port in shared and kind in ('setup', 'hold') else TOLERANCE
        passed = -TOLERANCE <= pessimism <= allowance
        rows.append(f'{kind},{port},{edge},{arcs[key]:.2f},{reference:.2f},{difference:.2f},{allowance:.0f},'
                    f'{"pass" if passed else "FAIL"},{other}')
        excess = max(-TOLERANCE - pessimism, pessimism - allowance, 0.0)
        measure = (excess, abs(difference))
        group = (kind, allowance > TOLERANCE)
        if group not in worst or measure > worst[group][0]:
            worst[group] = (measure, difference, port, edge)
        if not passed:
            failures.append((excess, f'{kind} {port} {edge}: model {arcs[key]:.2f} ps, netlist {reference:.2f} ps '
                                     f'({other})'))
    with open(arguments.table, 'w') as handle:
        handle.write('kind,port,edge,model_ps,netlist_ps,difference_ps,allowance_ps,result,register\n')
        handle.write(''.join(row + '\n' for row in rows))

    for kind in KINDS:
        groups = [group for group in worst if group[0] == kind]
        for group in sorted(groups):
            _, difference, port, edge = worst[group]
            where = ' with a shared net' if group[1] else ''
            print(f'timing model {arguments.corner} {kind}: worst {difference:+.2f} ps at {port} {edge}{where}, '
                  f'over {sum(1 for key in figures if key[0] == kind)} arcs')
        if not groups:
            problems.append(f'no {kind} arc compared')
    for port, groups in sorted(shared.items()):
        print(f'timing model {arguments.corner}: {port} reaches {groups[0]} on one net, '
              f'{SHARED_ALLOWANCE:.0f} ps allowed')
    for text in problems[:10]:
        print(f'timing model {arguments.corner}: {text}')
    for _, text in sorted(failures, reverse=True)[:10]:
        print(f'timing model {arguments.corner}: {text}')

    if problems or failures or not worst:
        if failures:
            first = 'worst ' + sorted(failures, reverse=True)[0][1]
        else:
            first = 'first ' + (problems[0] if problems else 'nothing compared')
        print(f'CHECK {label} FAIL {len(failures)} figures and {len(problems)} other faults, {first}')
        return 1
    plain = max((abs(difference), difference, group[0], port, edge)
                for group, (_, difference, port, edge) in worst.items() if not group[1])
    text = f'{len(rows)} figures, worst {plain[1]:+.2f} ps ({plain[2]} {plain[3]} {plain[4]}) within {TOLERANCE:.0f} ps'
    allowed = [(difference, group[0], port, edge) for group, (_, difference, port, edge) in worst.items() if group[1]]
    if allowed:
        text += ', {0:+.2f} ps ({1} {2} {3}) within the {4:.0f} ps of a shared net'.format(*max(allowed),
                                                                                          SHARED_ALLOWANCE)
    print(f'CHECK {label} PASS {text}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
