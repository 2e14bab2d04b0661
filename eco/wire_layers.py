"""Table of the nets whose wiring differs between two DEF files, with the layers each gained or lost."""

import argparse
import re


def read_def(path):
    text = open(path).read()
    section = text[text.index("\nNETS"):text.index("END NETS")]
    nets = {}
    for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);", section, re.S):
        body = match.group(2)
        pins = " ".join(body.split("+")[0].split())
        routing = body[body.find("+ ROUTED"):] if "+ ROUTED" in body else ""
        segments = sorted(" ".join(part.split()) for part in re.split(r"\+ ROUTED|\n\s*NEW", routing)[1:])
        nets[match.group(1)] = (pins, segments)
    return nets


def layers(segments):
    found = set()
    for segment in segments:
        found.add(segment.split()[0])
        found.update(re.findall(r"\b(Via\d)_\w+", segment))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()

    start = read_def(args.start)
    final = read_def(args.final)
    if not start or not final:
        raise SystemExit("wire layers: a DEF without nets")
    lost_all = set()
    gained_all = set()
    rows = []
    for name in sorted(set(start) | set(final)):
        before = start.get(name, ("", []))
        after = final.get(name, ("", []))
        if before == after:
            continue
        lost = layers([segment for segment in before[1] if segment not in after[1]])
        gained = layers([segment for segment in after[1] if segment not in before[1]])
        lost_all |= lost
        gained_all |= gained
        rows.append((name, "changed" if before[0] != after[0] else "same", lost, gained))
    print(f"{'net':24} {'pins':8} {'lost on':34} gained on")
    for name, pins, lost, gained in rows:
        print(f"{name:24} {pins:8} {' '.join(sorted(lost)) or '-':34} {' '.join(sorted(gained)) or '-'}")
    print(f"wire layers: {len(rows)} nets differ, shapes lost on {' '.join(sorted(lost_all)) or 'none'}, "
          f"gained on {' '.join(sorted(gained_all)) or 'none'}")


if __name__ == "__main__":
    main()
