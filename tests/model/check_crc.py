#!/usr/bin/env python3
import argparse
import importlib.util
import os
import re
import sys

TITLE = "yapok-fe interface"
SECTION = "Cell format"
WHERE = f"{TITLE}, {SECTION}"
BYTE = r"0x[0-9A-Fa-f]{2}"


def fail(message):
    sys.exit(f"check_crc: {message}")


# DOCUMENT

def section_lines(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0] != TITLE:
        fail(f"{path} is not the document {TITLE}")
    headings = [index for index in range(len(lines) - 1)
                if lines[index].strip() and re.fullmatch(r"-+", lines[index + 1])
                and len(lines[index + 1]) == len(lines[index])]
    starts = [index for index in headings if lines[index] == SECTION]
    if len(starts) != 1:
        fail(f"{path} has {len(starts)} sections named {SECTION}")
    end = min([index for index in headings if index > starts[0]], default=len(lines))
    return lines[starts[0] + 2:end]


def release_row(lines, release):
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    for top in borders:
        spans = [match.span() for match in re.finditer(r"=+", lines[top])]
        spans[-1] = (spans[-1][0], None)

        def cells(line):
            return [line[start:end].strip() for start, end in spans]

        header = cells(lines[top + 1])
        if header[0] != "release" or top + 2 not in borders:
            continue
        for line in lines[top + 3:]:
            if not line.strip() or re.fullmatch(r"=+( +=+)+", line):
                break
            row = cells(line)
            if row[0] == release:
                return dict(zip(header[1:], row[1:]))
        fail(f"{WHERE} has no row for release {release}")
    fail(f"{WHERE} has no table of releases")


def column_input(name):
    if name == "preset":
        return b""
    text = re.fullmatch(r"CRC of ASCII ``([^`]+)``", name)
    if text:
        return text.group(1).encode("ascii")
    zeros = re.fullmatch(r"byte \d+ after (\d+) bytes of zero", name)
    if zeros:
        return bytes(int(zeros.group(1)))
    fail(f"{WHERE}: no rule for the column '{name}'")


def worked_byte(lines, preset):
    paragraphs = " ".join(line.strip() or "\n" for line in lines).split("\n")
    found = [text for text in paragraphs if re.search(rf"The single byte {BYTE} can be checked", text)]
    if len(found) != 1:
        fail(f"{WHERE}: no single worked byte")
    byte = int(re.search(rf"The single byte ({BYTE})", found[0]).group(1), 16)
    results = {int(start, 0): int(result, 16) for start, result in
               re.findall(rf"From (?:a preset of )?(0x[0-9A-Fa-f]+|\d+)\b.*?its CRC is ({BYTE})", found[0])}
    if preset not in results:
        fail(f"{WHERE}: the worked byte has no result from preset 0x{preset:02X}")
    return bytes([byte]), results[preset]


def check_values(path, release):
    lines = section_lines(path)
    values = []
    for name, text in release_row(lines, release).items():
        if not re.fullmatch(BYTE, text):
            fail(f"{WHERE}: release {release}, '{name}' holds '{text}', not a byte")
        values.append((name.replace("``", ""), column_input(name), int(text, 16)))
    if not values or values[0][0] != "preset":
        fail(f"{WHERE}: the release table has no preset column after the release")
    data, result = worked_byte(lines, values[0][2])
    values.append((f"single byte 0x{data[0]:02X}", data, result))
    return values


# MODEL

def model_crc8(path):
    if not os.path.isfile(path):
        fail(f"no model at {path}")
    # Keep the model folder clean of __pycache__.
    sys.dont_write_bytecode = True
    spec = importlib.util.spec_from_file_location("model_under_check", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    if not callable(getattr(module, "crc8", None)):
        fail(f"{path} has no crc8")
    return module.crc8


# CHECK

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--doc", default="doc/interface.rst")
    args = parser.parse_args()

    values = check_values(args.doc, args.release)
    crc8 = model_crc8(args.model)
    print(f"{args.model} against release {args.release} in {WHERE}")
    failures = 0
    for name, data, expected in values:
        result = crc8(list(data))
        if result == expected:
            print(f"PASS {name}: 0x{result:02X}")
        else:
            print(f"FAIL {name}: model 0x{result:02X}, document 0x{expected:02X}")
            failures += 1
    if failures:
        fail(f"{failures} of {len(values)} values differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
