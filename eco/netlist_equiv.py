#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_tools as tools

WIDTH = 4096
TIED_LOW = ('port:scan_en[0]', 'port:scan_mode[0]')


def cone(design, roots):
    cells = []
    sources = set()
    seen = set()
    stack = list(roots)
    while stack:
        bit = stack.pop()
        if bit in seen or bit in ('0', '1', 'x', 'z'):
            continue
        seen.add(bit)
        source = design.driver.get(bit)
        if source is None:
            raise SystemExit('%s: bit %s has no driver' % (design.name, bit))
        if source[0] and design.combinational(source[0]):
            if source[0] not in cells:
                cells.append(source[0])
            cell = design.cells[source[0]]
            for pin, bits in cell['conn'].items():
                if cell['dir'][pin] == 'input':
                    stack.extend(bits)
        else:
            sources.add(bit)
    return cells, sources


def cut_module(design, name, registers, source_port, mask_inputs):
    """Next state of the chosen registers and clock gate enables as plain logic of the values both designs
    share."""
    points = design.points()
    roots = [design.cells[points[key][0]]['conn'][points[key][1]][0] for key in registers]
    cells, sources = cone(design, roots)

    def net(bit):
        if bit in ('0', '1'):
            return "1'b" + bit
        if bit in ('x', 'z'):
            return "1'b0"
        return 'n%d' % bit

    lines = ['module %s (' % name]
    ports = ['  input %s' % p for p in sorted(set(source_port.values()))]
    ports += ['  output d%d' % i for i in range(len(registers))]
    lines.append(',\n'.join(ports))
    lines.append(');')
    for bit in sorted(sources, key=str):
        key = design.source_key(bit)
        port = source_port[key]
        inverted = design.driver[bit][0] in design.inverted
        value = "1'b0" if key in mask_inputs else port
        lines.append('  wire %s = %s%s;' % (net(bit), '~' if inverted else '', value))
    for cell_name in cells:
        cell = design.cells[cell_name]
        for pin, bits in cell['conn'].items():
            if cell['dir'][pin] != 'output':
                continue
            expr = design.function(cell['type'], pin)
            expr = expr.replace('MASK', "1'b1")
            inputs = {p: b[0] for p, b in cell['conn'].items() if cell['dir'][p] == 'input'}
            expr = re.sub(r'\b([A-Z][A-Z0-9_]*)\b', lambda m: net(inputs[m.group(1)]) if m.group(1) in inputs
                          else m.group(1), expr)
            lines.append('  wire %s = %s;' % (net(bits[0]), expr))
    for i, key in enumerate(registers):
        cell, pin = points[key]
        d = design.cells[cell]['conn'][pin][0]
        lines.append('  assign d%d = %s%s;' % (i, '~' if cell in design.inverted else '', net(d)))
    lines.append('endmodule')
    return '\n'.join(lines) + '\n', sources


def main():
    parser = argparse.ArgumentParser(description='Prove that a netlist has the next-state function of its RTL.')
    parser.add_argument('--rtl', required=True, help='files.f of the RTL')
    parser.add_argument('--netlist', required=True, help='mapped netlist (Verilog)')
    parser.add_argument('--out', required=True)
    parser.add_argument('--scope', default='u_shaper.g_section', help='registers to compare (a part of their name)')
    parser.add_argument('--alias', action='append', default=[], help='OLD=NEW as for netlist_patch.py')
    parser.add_argument('--seed', type=int, default=7)
    parser.add_argument('--define', action='append', default=[], help='NAME=VALUE for the RTL read')
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    out = lambda name: os.path.join(args.out, name)
    liberty = tools.parse_liberty()
    files = [os.path.abspath(line.strip()) for line in open(args.rtl) if line.strip()]
    tools.elaborate(files, out('gold.json'), out('gold.log'), args.define)
    tools.read_netlist(args.netlist, out('gate.json'), out('read_netlist.log'))
    aliases = [tuple(reversed(a.split('=', 1))) for a in args.alias]
    gold = tools.Design(out('gold.json'), liberty, aliases)
    gate = tools.Design(out('gate.json'), liberty)
    gate_only, _ = tools.match_flops(gate, gold)
    if gate_only:
        raise SystemExit('FAIL: %d netlist registers have no RTL partner, first %s' % (len(gate_only), gate_only[0]))
    tools.merge_duplicates(gate, gold, WIDTH, args.seed)

    gold_points = gold.points()
    registers = sorted(k for k in gate.points() if args.scope in k and k in gold_points)
    missing = sorted(k[len('gold-only:'):] for k in gold_points if k.startswith('gold-only:') and args.scope in k)
    missing += sorted(k for k in gold_points if k.startswith('gate:') and k not in gate.points() and args.scope in k)
    verdict, vector, wrong = prove(gold, gate, registers, args.out)
    print('%d registers and %d clock gate enables compared (%s), %d RTL registers or gates in scope that the '
          'netlist lacks' % (len([k for k in registers if not k.startswith('gate:')]),
                             len([k for k in registers if k.startswith('gate:')]), args.scope or 'whole design',
                             len(missing)))
    if missing:
        print('lacking: %s' % ', '.join(missing[:8]))
    if verdict == 'NOT EQUIVALENT':
        print('counterexample in %s, registers that differ on it: %s'
              % (os.path.join(args.out, 'cex.json'), ', '.join(wrong) or 'none'))
    print('EQUIVALENCE %s' % ('PASS' if verdict == 'EQUIVALENT' else 'FAIL (%s)' % verdict))
    sys.exit(0 if verdict == 'EQUIVALENT' else 1)


def prove(gold, gate, registers, folder):
    """Miter of the next-state functions, proved by ABC. Returns the verdict, a counterexample and
    the registers that differ on it."""
    out = lambda name: os.path.join(folder, name)
    os.makedirs(folder, exist_ok=True)
    if not registers:
        raise SystemExit('FAIL: no register to compare')
    keys = set()
    for design in (gold, gate):
        points = design.points()
        cells, sources = cone(design, [design.cells[points[k][0]]['conn'][points[k][1]][0] for k in registers])
        keys |= {design.source_key(b) for b in sources}
    if any(k.startswith('flop:gold-only:') for k in keys):
        raise SystemExit('FAIL: the RTL cone reads registers that the netlist lacks: %s'
                         % sorted(k for k in keys if k.startswith('flop:gold-only:'))[:5])
    source_port = {key: 'in%d' % i for i, key in enumerate(sorted(keys))}
    json.dump({v: k for k, v in source_port.items()}, open(out('inputs.json'), 'w'), indent=0)
    json.dump(registers, open(out('registers.json'), 'w'), indent=0)

    text, _ = cut_module(gold, 'gold', registers, source_port, TIED_LOW)
    open(out('gold_cut.v'), 'w').write(text)
    text, _ = cut_module(gate, 'gate', registers, source_port, TIED_LOW)
    open(out('gate_cut.v'), 'w').write(text)
    script = ['read_verilog %s %s' % (out('gold_cut.v'), out('gate_cut.v')),
              'miter -equiv -flatten gold gate miter', 'hierarchy -top miter', 'opt -fast', 'techmap', 'aigmap',
              'write_aiger -map %s %s' % (out('miter.map'), out('miter.aig'))]
    tools.run(['yosys', '-q', '-p', '; '.join(script)], out('miter.log'))

    cex = out('cex.txt')
    if os.path.exists(cex):
        os.remove(cex)
    abc = subprocess.run(['yosys-abc', '-c', 'read_aiger %s; iprove; write_cex -n %s' % (out('miter.aig'), cex)],
                         capture_output=True, text=True, timeout=3600)
    open(out('abc.log'), 'w').write(abc.stdout + abc.stderr)
    if re.search(r'(^|\s)UNSATISFIABLE', abc.stdout) and abc.returncode == 0:
        return 'EQUIVALENT', None, []
    if re.search(r'(^|\s)SATISFIABLE', abc.stdout) and os.path.exists(cex):
        vector = read_cex(cex, out('miter.map'), source_port)
        json.dump(vector, open(out('cex.json'), 'w'), indent=0)
        return 'NOT EQUIVALENT', vector, differing(gold, gate, registers, vector)
    return 'UNDECIDED', None, []


def read_cex(cex, map_path, source_port):
    port_key = {v: k for k, v in source_port.items()}
    pis = {}
    for line in open(map_path):
        fields = line.split()
        if fields and fields[0] == 'input':
            pis[int(fields[1])] = fields[3].lstrip('\\').replace('in_', '', 1)
    vector = {}
    for line in open(cex):
        match = re.match(r'pi(\d+)@0=([01])', line.strip())
        if match:
            port = pis.get(int(match.group(1)))
            if port in port_key:
                vector[port_key[port]] = int(match.group(2))
    return vector


def differing(gold, gate, registers, vector):
    fixed = {k: (1 if v else 0) for k, v in vector.items()}
    for key in TIED_LOW:
        fixed[key] = 0
    gold_value = gold.simulate(1, 0, fixed)
    gate_value = gate.simulate(1, 0, fixed)
    gold_points = gold.points()
    gate_points = gate.points()
    return [k for k in registers if tools.next_state(gold, gold_value, gold_points[k][0], 1)
            != tools.next_state(gate, gate_value, gate_points[k][0], 1)]


if __name__ == '__main__':
    main()
