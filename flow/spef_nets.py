"""Copy a SPEF file with only the listed nets.

Usage: spef_nets.py IN.spef NETS OUT.spef

The header is copied whole, and of the D_NET sections only those whose net
is named in NETS (one name a line); names are compared without escapes. The
count of nets kept is printed, and a listed net without a section is no
error (a net without wires has none).
"""
import sys


def main():
    source, names, target = sys.argv[1:4]
    with open(names) as listing:
        wanted = {line.strip().replace('\\', '') for line in listing if line.strip()}
    kept = 0
    keep = True
    with open(source) as spef, open(target, 'w') as out:
        for line in spef:
            if line.startswith('*D_NET'):
                keep = line.split()[1].replace('\\', '') in wanted
                kept += keep
            if keep:
                out.write(line)
    if kept == 0:
        sys.exit(f"spef_nets: no listed net found in {source}")
    print(f"spef_nets: {kept} of {len(wanted)} listed nets copied from {source}")


if __name__ == '__main__':
    main()
