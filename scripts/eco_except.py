import sys
import tomllib

# the cells that the ECO stage removed must be the ones that the sign-off configuration's
# [frozen] except list names; --print writes the list for the configuration
removed_path, config_path = sys.argv[1], sys.argv[2]
removed = sorted(line.split()[0] for line in open(removed_path) if line.strip())
if len(sys.argv) > 3 and sys.argv[3] == "--print":
    print("except = [")
    for name in removed:
        print(f'  "{name}",')
    print("]")
    sys.exit(0)
listed = sorted(tomllib.load(open(config_path, "rb")).get("frozen", {}).get("except", []))
extra = sorted(set(removed) - set(listed))
missing = sorted(set(listed) - set(removed))
if extra or missing:
    print(f"FAIL {config_path} [frozen] except: {len(extra)} removed cells not listed ({' '.join(extra[:5])}), "
          f"{len(missing)} listed cells not removed ({' '.join(missing[:5])})")
    sys.exit(1)
print(f"pass: the {len(removed)} removed cells are the ones that {config_path} lists under [frozen] except")
