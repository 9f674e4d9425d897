# DRC DRAWS
# Sign-off's DRC judges 47 of the die's 231 windows a run, drawn by its seed. The plan (DRC
# coverage) gives revisions A and C of each grade twelve further draws, the same seeds on each
# layout, each in its own sign-off folder. A draw whose folder already judged the same layout is
# kept. drc-coverage counts the windows that a level's draws judged and lists the others.
DRC_LEVEL ?= rat$(GRADE_SUFFIX)
DRC_SEEDS ?= 2 3 4 5 6 7 8 9 10 11 12 13
DRC_JOBS ?= 4
DRC_GRID := 33 7

.PHONY: drc-draws drc-coverage

drc-draws:
	@mkdir -p build/signoff
	@for seed in $(DRC_SEEDS); do \
	    out=build/signoff/$(DRC_LEVEL)_drc$$seed; \
	    def=$$(python3 -c 'import re, sys; print(re.search(r"^def\s*=\s*\"([^\"]+)\"", open(sys.argv[1]).read(), re.M).group(1))' signoff/$(DRC_LEVEL).toml); \
	    if [ -f $$out/report.json ] && python3 -c 'import hashlib, json, sys; r = json.load(open(sys.argv[1])); \
	        sys.exit(0 if r["checks"]["drc"]["status"] == "pass" and r["inputs"].get(sys.argv[2]) == hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest() else 1)' \
	        $$out/report.json $$def 2> /dev/null; then \
	        echo "seed $$seed: kept, $$out judged this layout"; continue; fi; \
	    signoff run signoff/$(DRC_LEVEL).toml --only drc --seed $$seed --out $$out -j $(DRC_JOBS) > $$out.log 2>&1; \
	    code=$$?; echo "seed $$seed: exit $$code, $$(grep -m1 'drc ' $$out.log)"; \
	done

# Only draws that judged the level's current layout, and passed, count.
drc-coverage:
	@def=$$(python3 -c 'import re, sys; print(re.search(r"^def\s*=\s*\"([^\"]+)\"", open(sys.argv[1]).read(), re.M).group(1))' signoff/$(DRC_LEVEL).toml); \
	folders=""; \
	for out in build/signoff/$(DRC_LEVEL) $(sort $(wildcard build/signoff/$(DRC_LEVEL)_drc*)); do \
	    [ -d $$out/drc ] || continue; \
	    if [ -f $$out/report.json ] && python3 -c 'import hashlib, json, sys; r = json.load(open(sys.argv[1])); \
	        sys.exit(0 if r["checks"]["drc"]["status"] == "pass" and r["inputs"].get(sys.argv[2]) == hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest() else 1)' \
	        $$out/report.json $$def 2> /dev/null; then folders="$$folders $$out/drc"; \
	    else echo "not counted: $$out (no passing draw of the current $$def)"; fi; \
	done; \
	[ -n "$$folders" ] || { echo "no passing draw of $$def"; exit 1; }; \
	python3 scripts/drc_windows.py $$folders --grid $(DRC_GRID)
