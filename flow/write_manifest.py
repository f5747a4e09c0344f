import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def written(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M:%S UTC")


def described(path):
    text = f"``{path}``"
    if os.path.islink(path):
        text += f" (link to ``{os.path.realpath(path)}``)"
    return text


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--database", required=True, help="the stage database the views were written from")
    parser.add_argument("--source", action="append", default=[], metavar="VIEW=PATH",
                        help="a view copied from another file")
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    problems = []
    if not os.path.isfile(args.database):
        problems.append(f"no database {args.database}")
    sources = {}
    for item in args.source:
        view, _, path = item.partition("=")
        if view not in args.views or not path:
            problems.append(f"--source {item} names no view of the list")
        elif not os.path.isfile(path):
            problems.append(f"source {path} of {view} is missing")
        sources[view] = path
    for view in args.views:
        path = os.path.join(args.handoff, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"view {path} is missing or empty")
    others = sorted(set(os.listdir(args.handoff)) - set(args.views) - {os.path.basename(args.out)})
    if others:
        problems.append(f"files in {args.handoff} that are no view: {' '.join(others)}")
    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = git("status", "--porcelain", "--untracked-files=no").splitlines()
    except (OSError, RuntimeError) as error:
        problems.append(str(error))
    if problems:
        for problem in problems:
            print(f"manifest: {problem}")
        return 1

    lines = [f"Hand-off views of {args.design}", "=" * len(f"Hand-off views of {args.design}"), ""]
    state = f"with {len(changed)} uncommitted changes to tracked files" if changed else "clean"
    lines += [
        f":commit: ``{commit}``, work tree {state}",
        f":database: {described(args.database)}, written {written(args.database)}, "
        f"sha256 ``{sha256(args.database)}``",
    ]
    for view, path in sorted(sources.items()):
        lines.append(f":{view}: copied from {described(path)}, written {written(path)}")
    lines += [f":manifest written: {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M:%S UTC')}", ""]

    rows = [("view", "bytes", "sha256", "from")]
    for view in args.views:
        path = os.path.join(args.handoff, view)
        origin = sources.get(view, args.database)
        rows.append((view, str(os.path.getsize(path)), sha256(path), origin))
    lines += table(rows)

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"manifest: {len(args.views)} views in {args.out}, commit {commit[:12]} ({state})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
