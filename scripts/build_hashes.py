#!/usr/bin/env python3
"""MD5 of build files, GDS comparisons with date records aside, and checks against a reference hash file."""
import argparse
import hashlib
import pathlib
import struct
import sys

# GDSII record types whose payload is a date: BGNLIB and BGNSTR.
DATE_RECORDS = {0x01, 0x05}


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_records(path):
    data = pathlib.Path(path).read_bytes()
    offset = 0
    records = []
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        records.append((kind, data[offset:offset + length]))
        offset += length
        if kind == 0x04:  # ENDLIB
            break
    if not records or records[-1][0] != 0x04:
        raise ValueError(f"{path}: no ENDLIB record")
    return records


def compare_gds(first, second):
    a = gds_records(first)
    b = gds_records(second)
    if len(a) != len(b):
        return [f"{len(a)} records against {len(b)}"], 0
    problems = []
    dates = 0
    for index, ((kind_a, record_a), (kind_b, record_b)) in enumerate(zip(a, b)):
        if record_a == record_b:
            continue
        if kind_a == kind_b and kind_a in DATE_RECORDS and len(record_a) == len(record_b):
            dates += 1
            continue
        problems.append(f"record {index} (type 0x{kind_a:02x}) differs")
        if len(problems) >= 10:
            break
    return problems, dates


def gds_digest(path):
    # MD5 over every record, with the dates of BGNLIB and BGNSTR blanked, so
    # that two streams of one layout give the same digest.
    digest = hashlib.md5()
    for kind, record in gds_records(path):
        if kind in DATE_RECORDS:
            record = record[:4] + bytes(len(record) - 4)
        digest.update(record)
    return digest.hexdigest()


def check(reference, root, skip=()):
    # Each line of the reference is "HASH  PATH" or "HASH  PATH (date records
    # blanked)"; a hash may be a prefix of at least eight digits, as the
    # records of earlier runs give them. A line that is neither fails.
    # A GDS stream carries the date of its writing, so a rebuilt GDS has
    # another MD5. A GDS whose MD5 differs is compared by its digest with
    # the dates blanked, against the digest that the reference gives for a
    # GDS of the same MD5. A path under one of the skip prefixes is not
    # compared; each is printed as skipped and counted in the verdict line.
    digests, plain, spef_digests = {}, {}, {}
    for line in reference.read_text().splitlines():
        parts = line.split(None, 1)
        if len(parts) == 2 and not line.startswith("#"):
            if parts[1].endswith(" (date line blanked)"):
                spef_digests[parts[1][:-len(" (date line blanked)")].strip()] = parts[0]
            elif parts[1].endswith(" (date records blanked)"):
                digests[parts[1][:-len(" (date records blanked)")].strip()] = parts[0]
            else:
                plain[parts[1].strip()] = parts[0]
    digest_of_md5 = {plain[name]: digest for name, digest in digests.items() if name in plain}
    same, problems, skipped = 0, 0, 0
    for number, line in enumerate(reference.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) != 2 or len(parts[0]) < 8 or any(c not in "0123456789abcdef" for c in parts[0]):
            print(f"UNPARSED {reference}:{number}: {line}")
            problems += 1
            continue
        expected, name = parts[0], parts[1].strip()
        blanked = name.endswith(" (date records blanked)")
        if blanked:
            name = name[:-len(" (date records blanked)")]
        spef_blanked = name.endswith(" (date line blanked)")
        if spef_blanked:
            name = name[:-len(" (date line blanked)")]
        prefix = next((prefix for prefix in skip if name.startswith(prefix)), None)
        if prefix is not None:
            print(f"SKIPPED {name} (under {prefix}, left out by --skip)")
            skipped += 1
            continue
        path = root / name
        if not path.is_file():
            print(f"MISSING {path}")
            problems += 1
            continue
        try:
            actual = gds_digest(path) if blanked else spef_digest(path) if spef_blanked else md5(path)
        except (OSError, ValueError) as error:
            print(f"ERROR {path}: {error}")
            problems += 1
            continue
        kind = "digest with date records blanked" if blanked else "digest without the date line" if spef_blanked else "md5"
        if actual.startswith(expected):
            print(f"SAME    {expected:<32}  {name} ({kind})")
            same += 1
        elif not blanked and not spef_blanked and name.endswith(".spef") and name in spef_digests:
            actual = spef_digest(path)
            if actual == spef_digests[name]:
                print(f"SAME    {actual:<32}  {name} (md5 differs in the *DATE line; digest without it)")
                same += 1
            else:
                print(f"DIFFERS {name} (digest without the date line): {actual}, reference {spef_digests[name]}")
                problems += 1
        elif not blanked and name.endswith(".gds") and expected in digest_of_md5:
            try:
                actual = gds_digest(path)
            except (OSError, ValueError) as error:
                print(f"ERROR {path}: {error}")
                problems += 1
                continue
            if actual == digest_of_md5[expected]:
                print(f"SAME    {actual:<32}  {name} (md5 differs in date records; digest with them blanked)")
                same += 1
            else:
                print(f"DIFFERS {name} (digest with date records blanked): {actual}, reference {digest_of_md5[expected]}")
                problems += 1
        else:
            print(f"DIFFERS {name} ({kind}): {actual}, reference {expected}")
            problems += 1
    verdict = "PASS" if problems == 0 and same > 0 else "FAIL"
    print(f"check {verdict} {reference}: {same} files the same, {problems} different, missing or unread, "
          f"{skipped} skipped")
    return 0 if verdict == "PASS" else 1


def spef_digest(path):
    # MD5 over every line but the *DATE line of the header, so that two
    # extractions of one layout written at different times give one digest.
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*", type=pathlib.Path, help="files to hash")
    parser.add_argument("--gds", nargs=2, action="append", default=[], metavar=("FIRST", "SECOND"),
                        help="compare two GDS files record by record, date records aside")
    parser.add_argument("--gds-digest", nargs="*", type=pathlib.Path, default=[], metavar="GDS",
                        help="MD5 of a GDS file with its date records blanked")
    parser.add_argument("--spef-digest", nargs="*", type=pathlib.Path, default=[], metavar="SPEF",
                        help="MD5 of a SPEF file without its *DATE line")
    parser.add_argument("--check", type=pathlib.Path, metavar="REFERENCE",
                        help="compare the files that a reference hash file lists, under --root, with it")
    parser.add_argument("--skip", action="append", default=[], metavar="PREFIX",
                        help="with --check, leave out the reference's paths that start with PREFIX")
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."),
                        help="folder that the reference's paths start from")
    arguments = parser.parse_args()
    status = 0
    if arguments.check:
        status |= check(arguments.check, arguments.root, arguments.skip)
    for path in arguments.files:
        if not path.is_file() or path.stat().st_size == 0:
            print(f"MISSING {path}")
            status = 1
            continue
        print(f"{md5(path)}  {path}")
    for path in arguments.gds_digest:
        try:
            print(f"{gds_digest(path)}  {path} (date records blanked)")
        except (OSError, ValueError) as error:
            print(f"GDS ERROR {error}")
            status = 1
    for path in arguments.spef_digest:
        try:
            print(f"{spef_digest(path)}  {path} (date line blanked)")
        except OSError as error:
            print(f"SPEF ERROR {error}")
            status = 1
    for first, second in arguments.gds:
        try:
            problems, dates = compare_gds(first, second)
        except (OSError, ValueError) as error:
            print(f"GDS ERROR {error}")
            status = 1
            continue
        if problems:
            print(f"GDS DIFFER {first} {second}: {'; '.join(problems)}")
            status = 1
        else:
            print(f"GDS SAME {first} {second}: {dates} date records differ, no other record")
    return status


if __name__ == "__main__":
    sys.exit(main())
