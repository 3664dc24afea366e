# ============================================================================
# partition_sources.py
# Source list of the partition bench
# ============================================================================

# The partition's RTL and the memory models that its sign-off puts in place of
# the kit's, one path a line, from the folder it is run in.
import json
import tomllib

design = json.load(open("designs/lf_engine.json"))
with open("signoff/lf_engine.toml", "rb") as handle:
    signoff = tomllib.load(handle)
files = list(design["files"])
for macro in signoff.get("macro", []):
    files += macro["model"]
print("\n".join(files))
