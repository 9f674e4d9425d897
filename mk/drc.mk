# DRC DRAWS
# Sign-off's DRC judges 47 of the die's 231 windows a run, drawn by its seed. The plan (DRC
# coverage) gives revisions A and C of each grade twelve further draws, the same seeds on each
# layout, each in its own sign-off folder. A draw whose folder already judged the same layout is
# kept. drc-coverage counts the windows that a level's draws judged and lists the others.
DRC_LEVEL ?= rat$(GRADE_SUFFIX)
DRC_SEEDS ?= 2 3 4 5 6 7 8 9 10 11 12 13
DRC_JOBS ?= 4
DRC_GRID := 33 7

.PHONY: drc-draws drc-coverage drc-windows-check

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

# The window placer on written windows (tests/cases/drc_windows): it must place the good pair on
# cells 3,2 and 18,4, the second by its routing although its device shapes lie in 17,4, and stop
# on a doubled window, a missing die boundary, missing routing and a window over two cells.
DRC_WINDOW_CASES := build/drc_windows_cases

drc-windows-check:
	rm -rf $(DRC_WINDOW_CASES)
	python3 tests/cases/drc_windows/make_windows.py $(DRC_WINDOW_CASES)
	@python3 scripts/drc_windows.py $(DRC_WINDOW_CASES)/good --grid $(DRC_GRID) > $(DRC_WINDOW_CASES)/good.log 2>&1 || \
	    { cat $(DRC_WINDOW_CASES)/good.log; echo "the window placer failed on the good windows"; exit 1; }
	@grep -qx "$(DRC_WINDOW_CASES)/good: 2 windows: 3,2 18,4" $(DRC_WINDOW_CASES)/good.log || \
	    { cat $(DRC_WINDOW_CASES)/good.log; echo "the window placer put the good windows elsewhere"; exit 1; }
	@for case in twice nodie norouting wide; do \
	    if python3 scripts/drc_windows.py $(DRC_WINDOW_CASES)/$$case --grid $(DRC_GRID) > $(DRC_WINDOW_CASES)/$$case.log 2>&1; then \
	        echo "the window placer passed $$case"; exit 1; fi; \
	    echo "$$case: $$(tail -1 $(DRC_WINDOW_CASES)/$$case.log)"; \
	done
	@echo "DRC WINDOWS PASS: good windows placed on 3,2 and 18,4; doubled, boundless, unrouted and wide windows stopped"
