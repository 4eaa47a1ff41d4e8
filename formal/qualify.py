#!/usr/bin/env python3
import re
import sys


def fail(message):
    print(f"qualify: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    source, target = sys.argv[1], sys.argv[2]
    pairs = [item.split(":") for item in sys.argv[3:] if not item.startswith("mask=")]
    masks = [item[5:].split(":") for item in sys.argv[3:] if item.startswith("mask=")]
    with open(source) as handle:
        text = handle.read()

    cells = []

    # A masked register is seen by its readers only while its valid bit is
    # set. The register itself is kept as it is.
    for number, (register, valid) in enumerate(masks):
        raw = f"\\{register}.unmasked"
        driver = re.compile(r"^    connect \\Q \\" + re.escape(register) + "$", re.M)
        if len(driver.findall(text)) != 1:
            fail(f"{register} is not the whole output of one register")
        width = re.search(r"^  wire (width (\d+) )?(output \d+ )?\\" + re.escape(register) + "$", text, re.M)
        if not width:
            fail(f"{register} has no plain wire declaration")
        text = driver.sub(lambda _: f"    connect \\Q {raw}", text)
        text = text.replace(width.group(0), width.group(0) + f"\n  wire {width.group(1) or ''}{raw}")
        size = int(width.group(2) or 1)
        cells += [
            f"  cell $mux $mask${number}",
            f"    parameter \\WIDTH {size}",
            f"    connect \\A {size}'{'0' * size}",
            f"    connect \\B {raw}",
            f"    connect \\S \\{valid}",
            f"    connect \\Y \\{register}",
            "  end",
        ]

    position = text.rindex("\nend")
    text = text[:position] + "\n" + "\n".join(cells) + text[position:]
    cells = []

    declarations = {}
    for match in re.finditer(r"^  wire (width (\d+) )?output (\d+) \\(\S+)$", text, re.M):
        declarations[match.group(4)] = int(match.group(2) or 1)

    for number, (output, valid) in enumerate(pairs):
        if output not in declarations or valid not in declarations:
            fail(f"{output} or {valid} is no output of the module")
        width = declarations[output]
        raw = f"\\{output}.unqualified"

        # Every use of the port moves to the raw wire, and the port is
        # driven again through a multiplexer on the valid bit.
        text = re.sub(r"\\" + re.escape(output) + r"(?=[\s\[]|$)", lambda _: raw, text, flags=re.M)
        text = re.sub(r"^  wire (width \d+ )?output (\d+) " + re.escape(raw) + "$",
                      lambda m: f"  wire {m.group(1) or ''}{raw}\n  wire {m.group(1) or ''}output {m.group(2)} \\{output}",
                      text, flags=re.M)
        cells += [
            f"  cell $mux $qualify${number}",
            f"    parameter \\WIDTH {width}",
            f"    connect \\A {width}'{'0' * width}",
            f"    connect \\B {raw}",
            f"    connect \\S \\{valid}",
            f"    connect \\Y \\{output}",
            "  end",
        ]

    position = text.rindex("\nend")
    text = text[:position] + "\n" + "\n".join(cells) + text[position:]
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
