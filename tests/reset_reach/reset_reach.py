#!/usr/bin/env python3
# ============================================================================
# reset_reach.py : what the asynchronous reset copies reach in the top
# ============================================================================
#
# usage: reset_reach.py NETLIST.json TOP SOURCE...
#
# Reads a Yosys JSON netlist of TOP, flattened to Yosys's single-bit cells
# (the lanes may stay as black boxes), and follows each SOURCE net forward
# through combinational cells. The Grapnel-EDH specification, section 7,
# lets the asynchronous output of a reset synchronizer gate ports and enter
# synchronizers, and no more. So each path must end at
#   - an output port of TOP, or
#   - the data pin D of a flip-flop that is the first stage of a two-flop
#     synchronizer: one whose output reaches, through combinational cells,
#     the D pin of exactly one other flip-flop on the same clock and nothing
#     else.
# Any other end fails: a clock, enable, set or reset pin of any flip-flop,
# the D pin of a flip-flop that is not such a first stage, a pin of a black
# box, or a cell this script does not know. A missing source, an unknown
# cell type or a netlist that cannot be read fails as well.
#
# Prints one line for each end and a verdict line per source, and exits 1
# if any source fails, 2 if the check could not run.

import json
import re
import sys

# Yosys's single-bit flip-flops and latches: every pin but D is a control
SEQUENTIAL = re.compile(r'^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE|'
                        r'DLATCH|DLATCHSR|SR)_[NP01]*_$')
COMBINATIONAL = {
    '$_BUF_', '$_NOT_', '$_AND_', '$_NAND_', '$_OR_', '$_NOR_', '$_XOR_', '$_XNOR_',
    '$_ANDNOT_', '$_ORNOT_', '$_MUX_', '$_NMUX_', '$_AOI3_', '$_OAI3_', '$_AOI4_',
    '$_OAI4_', '$_MUX4_', '$_MUX8_', '$_MUX16_',
}


def is_set(value):
    """A Yosys attribute that is present and not zero."""
    if value is None:
        return False
    if isinstance(value, int):
        return value != 0
    return not set(str(value)) <= {'0'}


def fail_to_run(message):
    print(f'ERROR reset-reach: {message}')
    sys.exit(2)


def main():
    if len(sys.argv) < 4:
        fail_to_run('usage: reset_reach.py NETLIST.json TOP SOURCE...')
    path, top, sources = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail_to_run(f'cannot read {path}: {error}')
    module = design.get('modules', {}).get(top)
    if module is None:
        fail_to_run(f'{path} holds no module {top}')
    blackboxes = {name for name, body in design['modules'].items()
                  if is_set(body.get('attributes', {}).get('blackbox'))}

    # Loads of each bit: (cell, port, index); output port bits of the top
    loads = {}
    outputs = {}
    for name, port in module['ports'].items():
        if port['direction'] in ('output', 'inout'):
            for index, bit in enumerate(port['bits']):
                outputs.setdefault(bit, []).append(f'{name}[{index}]' if len(port['bits']) > 1 else name)
    unknown = set()
    for cell_name, cell in module['cells'].items():
        kind = cell['type']
        if kind not in COMBINATIONAL and not SEQUENTIAL.match(kind) and kind not in blackboxes:
            unknown.add(kind)
            continue
        directions = cell.get('port_directions')
        if directions is None:
            fail_to_run(f'cell {cell_name} ({kind}) has no port directions')
        for port, bits in cell['connections'].items():
            if directions.get(port) in ('input', 'inout'):
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        loads.setdefault(bit, []).append((cell_name, port, index))
    if unknown:
        fail_to_run('cells of unknown type: ' + ', '.join(sorted(unknown)))

    # A loaded bit with no driver would hide what lies behind it, as a kit
    # cell read without its function does
    driven = {bit for port in module['ports'].values() if port['direction'] in ('input', 'inout')
              for bit in port['bits']}
    for cell in module['cells'].values():
        for port, bits in cell['connections'].items():
            if cell['port_directions'].get(port) in ('output', 'inout'):
                driven.update(bits)
    undriven = sorted(bit for bit in loads if bit not in driven)
    if undriven:
        fail_to_run(f'{len(undriven)} loaded bits have no driver')

    cells = module['cells']

    def cell_outputs(cell_name):
        cell = cells[cell_name]
        return [bit for port, bits in cell['connections'].items()
                if cell['port_directions'].get(port) == 'output'
                for bit in bits if isinstance(bit, int)]

    def cone(start_bits):
        """Ends reached from start_bits through combinational cells."""
        ends = []
        seen = set()
        work = list(start_bits)
        while work:
            bit = work.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for port_name in outputs.get(bit, []):
                ends.append(('port', port_name, None))
            for cell_name, port, index in loads.get(bit, []):
                kind = cells[cell_name]['type']
                if kind in COMBINATIONAL:
                    work.extend(cell_outputs(cell_name))
                else:
                    ends.append(('cell', cell_name, port))
        return ends

    def clock_of(cell_name):
        bits = cells[cell_name]['connections'].get('C', [])
        return bits[0] if bits else None

    def first_stage(cell_name):
        """Whether this flip-flop's output reaches only one D on its clock."""
        ends = cone(cell_outputs(cell_name))
        if len(ends) != 1:
            return False, f'its output reaches {len(ends)} ends'
        kind, name, port = ends[0]
        if kind != 'cell' or port != 'D' or not SEQUENTIAL.match(cells[name]['type']):
            return False, 'its output reaches ' + (name if kind == 'port' else f'{named(name)}/{port}')
        if clock_of(name) is None or clock_of(name) != clock_of(cell_name):
            return False, f'its output reaches {named(name)}/D on another clock'
        return True, f'first stage, then {named(name)}/D'

    netnames = module['netnames']

    # Otherwise by a public net on its output
    bit_names = {}
    for net, body in sorted(netnames.items()):
        if body.get('hide_name'):
            continue
        for index, bit in enumerate(body['bits']):
            if isinstance(bit, int):
                label = f'{net}[{index}]' if len(body['bits']) > 1 else net
                bit_names.setdefault(bit, label)

    # A kit cell flattened into Yosys's cells keeps its instance name before
    # the first '.$' of theirs
    def named(cell_name):
        if cell_name.startswith('$flatten\\') and '.$' in cell_name:
            return cell_name[len('$flatten\\'):].split('.$', 1)[0]
        if not cell_name.startswith('$'):
            return cell_name
        for bit in cells[cell_name]['connections'].get('Q', []):
            if bit in bit_names:
                return bit_names[bit]
        return cell_name

    failed = 0
    for source in sources:
        if source not in netnames:
            fail_to_run(f'{top} has no net {source}')
        bits = netnames[source]['bits']
        if len(bits) != 1 or not isinstance(bits[0], int):
            fail_to_run(f'net {source} is not one driven bit')
        ends = cone(bits)
        if not ends:
            fail_to_run(f'net {source} reaches nothing')
        bad = 0
        for kind, name, port in sorted(ends, key=lambda end: (end[0], end[1], end[2] or '')):
            if kind == 'port':
                print(f'ok   {source} -> output {name}')
                continue
            cell_kind = cells[name]['type']
            if cell_kind in blackboxes:
                print(f'FAIL {source} -> {name}/{port}: a pin of the black box {cell_kind}')
                bad += 1
            elif port != 'D':
                print(f'FAIL {source} -> {named(name)}/{port}: a control pin of a flip-flop ({cell_kind})')
                bad += 1
            else:
                is_first, why = first_stage(name)
                if is_first:
                    print(f'ok   {source} -> {named(name)}/D: {why}')
                else:
                    print(f'FAIL {source} -> {named(name)}/D: not the first stage of a synchronizer, {why}')
                    bad += 1
        verdict = 'FAIL' if bad else 'PASS'
        print(f'{verdict} reset-reach {source}: {len(ends)} ends, {bad} not allowed')
        failed += bool(bad)
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
