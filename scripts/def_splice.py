import argparse
import hashlib
import itertools
import re
import sys

SECTION = re.compile(r'^(END )?([A-Z]+)\b')
NET = re.compile(r'^\s*-\s+(\S+)')
ROUTING = re.compile(r'^\s*\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b')


class SpliceError(Exception):
    pass


def read_names(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith('#'):
                names.append(line)
    if not names:
        raise SpliceError(f'{path} names no net')
    return names


def def_lines(path):
    """Each line of a DEF with its number, section and net (inside NETS)."""
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = SECTION.match(line)
            if match and net is None:
                section = None if match.group(1) else match.group(2)
            elif section in ('NETS', 'SPECIALNETS') and net is None:
                start = NET.match(line)
                if start:
                    net = start.group(1)
            yield number, section, net if section == 'NETS' else None, line
            if net is not None and line.rstrip().endswith(';'):
                net = None


def net_blocks(path, names):
    blocks = {}
    for _, section, net, line in def_lines(path):
        if net in names:
            blocks.setdefault(net, []).append(line)
    return blocks


def split_block(lines):
    """Connections of a net block, without the closing ';', and its routing."""
    for index, line in enumerate(lines):
        if ROUTING.match(line):
            return ''.join(lines[:index]), lines[index:]
    text = ''.join(lines).rstrip()
    if not text.endswith(';'):
        raise SpliceError(f'net block does not end with ";": {text[:80]}')
    return text[:-1].rstrip() + '\n', []


def read_vias(path):
    vias = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                vias[fields[0]] = fields[1:]
    return vias


def layer_key(name):
    """M1 V1 M2 V2 and so on upwards."""
    match = re.match(r'([A-Za-z]+?)(\d+)$', name)
    if not match:
        return (1000, name)
    return (int(match.group(2)), 0 if match.group(1).startswith('M') else 1)


def wiring_layers(lines, vias):
    """Layers of a net block's routing, each via's layers included."""
    _, routing = split_block(lines)
    layers = set()
    for statement in re.split(r'\b(?:ROUTED|FIXED|COVER|NEW)\b', ' '.join(routing))[1:]:
        tokens = statement.replace('(', ' ').replace(')', ' ').replace(';', ' ').split()
        if not tokens:
            continue
        layers.add(tokens[0])
        for token in tokens[1:]:
            if token in vias:
                layers.update(vias[token])
    return layers


def held_view(path, changed, mask_net_count):
    """Every line of a DEF but those of the changed nets."""
    for number, section, net, line in def_lines(path):
        if net in changed:
            continue
        if mask_net_count and line.startswith('NETS '):
            line = 'NETS * ;\n'
        yield number, section, net, line


def compare(path, reference, changed, mask_net_count=False):
    """Counts of equal lines by section; raises at the first difference."""
    counts = {}
    nets = set()
    digest = hashlib.sha256()
    ours = held_view(path, changed, mask_net_count)
    theirs = held_view(reference, changed, mask_net_count)
    for left, right in itertools.zip_longest(ours, theirs):
        if left is None or right is None or left[3] != right[3]:
            where = left or right
            raise SpliceError(
                f'{path} line {left[0] if left else "(end)"} differs from {reference} line '
                f'{right[0] if right else "(end)"}, in {where[1] or "the header"}'
                + (f', net {where[2]}' if where[2] else '')
                + f':\n  {left[3].rstrip() if left else "(end of file)"}'
                + f'\n  {right[3].rstrip() if right else "(end of file)"}')
        _, section, net, line = left
        counts[section or 'header'] = counts.get(section or 'header', 0) + 1
        if net is not None:
            nets.add(net)
        digest.update(line.encode())
    return counts, len(nets), digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description='Splice the routed changed nets of an ECO into the patched DEF, and prove every other line unchanged.')
    parser.add_argument('patched', help='patched DEF, the changed nets without wiring')
    parser.add_argument('routed', help='DEF of the scratch session that routed the changed nets')
    parser.add_argument('nets', help='changed nets, one a line')
    parser.add_argument('out', help='spliced DEF')
    parser.add_argument('--base', help='routed DEF that the ECO started from, for a second comparison')
    parser.add_argument('--vias', help='via names and their layers, for the layers of the removed wiring')
    parser.add_argument('--report', help='file for the summary')
    args = parser.parse_args()

    names = read_names(args.nets)
    changed = set(names)
    if len(changed) != len(names):
        raise SpliceError(f'{args.nets} names a net twice')

    # ROUTED BLOCKS
    patched_blocks = net_blocks(args.patched, changed)
    routed_blocks = net_blocks(args.routed, changed)
    for name in names:
        if name not in patched_blocks:
            raise SpliceError(f'changed net {name} is not in the NETS of {args.patched}')
        if name not in routed_blocks:
            raise SpliceError(f'changed net {name} is not in the NETS of {args.routed}')
        patched_head, patched_routing = split_block(patched_blocks[name])
        routed_head, _ = split_block(routed_blocks[name])
        if patched_head != routed_head:
            raise SpliceError(f'changed net {name} has other connections in {args.routed} than in {args.patched}')
        if patched_routing:
            print(f'note: {name} had wiring in {args.patched}, which is replaced')

    # SPLICE
    with open(args.out, 'w') as out:
        current = None
        for _, section, net, line in def_lines(args.patched):
            if net in changed:
                if net != current:
                    out.writelines(routed_blocks[net])
                    current = net
                continue
            current = None
            out.write(line)

    # CHECKS
    spliced = net_blocks(args.out, changed)
    for name in names:
        if spliced.get(name) != routed_blocks[name]:
            raise SpliceError(f'changed net {name} in {args.out} is not the routed one')
    counts, held, digest = compare(args.out, args.patched, changed)
    lines = [f'Changed nets spliced: {len(names)}',
             f'Held nets equal to the patched DEF: {held}',
             'Lines equal to the patched DEF, by section:']
    lines += [f'  {section:<12} {count}' for section, count in counts.items()]
    lines.append(f'SHA-256 of every line but the changed nets: {digest}')
    if args.base:
        counts, held, base_digest = compare(args.out, args.base, changed, mask_net_count=True)
        lines.append(f'Held nets equal to the base DEF: {held}')
        lines.append(f'Lines equal to the base DEF, the NETS count aside: {sum(counts.values())}')
        if args.vias:
            vias = read_vias(args.vias)
            removed = {}
            for name, block in net_blocks(args.base, changed).items():
                for layer in wiring_layers(block, vias):
                    removed.setdefault(layer, []).append(name)
            order = sorted(removed, key=layer_key)
            lines.append('Layers of the base wiring that the changed nets lose, via metal inside pins counted too: '
                         + (' '.join(f'{layer}={len(removed[layer])}' for layer in order) or 'none'))
    text = '\n'.join(lines) + '\n'
    print(text, end='')
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write(text)


if __name__ == '__main__':
    try:
        main()
    except (SpliceError, OSError) as error:
        print(f'def_splice: {error}', file=sys.stderr)
        sys.exit(1)
