"""Wiring of the nets that the held route left free (the touched nets and
those freed beside violations), spliced into the DEF of the spare step,
whose other nets keep their wiring as the base has it."""
import sys


def net_blocks(path):
    """Regular nets of a DEF, name to the text of its statement."""
    blocks = {}
    section = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('NETS '):
                section = True
                continue
            if line.startswith('END NETS'):
                section = False
                continue
            if not section:
                continue
            text = line.strip()
            if text.startswith('- '):
                name = text.split()[1]
                lines = []
            lines.append(line)
            if text.endswith(';') and name is not None:
                blocks[name] = ''.join(lines)
                name = None
    return blocks


def main():
    spares_def, routed_def, touched_list, out = sys.argv[1:5]
    touched = {line.strip().replace('\\', '') for line in open(touched_list) if line.strip()}
    # Held nets come back from the scratch session without regular wiring.
    routed = {name.replace('\\', ''): block for name, block in net_blocks(routed_def).items()
              if '+ ROUTED' in block}
    missing = sorted(touched - set(routed))
    if missing:
        sys.exit(f'splice: {len(missing)} touched nets have no wiring in {routed_def}, such as {missing[0]}')
    spliced = 0
    section = False
    skip = False
    with open(spares_def) as handle, open(out, 'w') as result:
        for line in handle:
            if line.startswith('NETS '):
                section = True
            elif line.startswith('END NETS'):
                section = False
            text = line.strip()
            if section and text.startswith('- '):
                name = text.split()[1]
                plain = name.replace('\\', '')
                skip = plain in routed
                if skip:
                    result.write(routed[plain])
                    spliced += 1
            if not skip:
                result.write(line)
            if skip and text.endswith(';'):
                skip = False
    if spliced != len(routed):
        sys.exit(f'splice: {spliced} nets spliced of the {len(routed)} routed in {routed_def}')
    print(f'splice: wiring of {spliced} nets from {routed_def}, {len(touched)} of them touched')


if __name__ == '__main__':
    main()
