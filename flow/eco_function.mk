# ECO REVISION, FUNCTION
# The ECO's RTL, reference model and testbench are patches on the frozen
# sources, so the base revision still builds from rtl/, tb/, tests/ and model/
# as they are. eco-src applies the patches to a fresh copy and writes the
# ECO's test scripts there from the patched model, and eco-function runs the
# ECO's function sign-off on that copy.
ECO_SRC = build/eco/src
ECO_EDIT = build/eco/edit
ECO_TREES = rtl tb tests model
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch
ECO_PYTHON ?= python3

PATCH_rtl = rtl
PATCH_model = model/machine.py model/script.py model/replay.py model/test_model.py
PATCH_bench = tb tests model/make_cases.py

.PHONY: eco-src eco-edit eco-patches eco-function eco-model-test

# A hunk that needs fuzz or an offset counts as a failure, as does a reject.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	rm -f $(ECO_SRC)/tests/cases/*.script.hex
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -F0 -N -r - --no-backup-if-mismatch < $$patch > $(ECO_SRC)/$$(basename $$patch).log; \
	  status=$$?; cat $(ECO_SRC)/$$(basename $$patch).log; \
	  if [ $$status -ne 0 ] || grep -q -e 'offset' -e 'fuzz' -e 'FAILED' $(ECO_SRC)/$$(basename $$patch).log; then \
	    echo "eco-src: $$patch does not apply cleanly"; exit 1; fi; \
	done
	cd $(ECO_SRC) && $(ECO_PYTHON) -m model

# The patched model's own tests
eco-model-test: eco-src
	cd $(ECO_SRC) && $(ECO_PYTHON) -m unittest model.test_model

# The patches are generated: eco-edit gives a writable copy with the patches
# applied, and eco-patches writes them again from that copy after an edit.
eco-edit:
	test ! -e $(ECO_EDIT) || { echo "eco-edit: $(ECO_EDIT) exists, run eco-patches or remove it"; exit 1; }
	mkdir -p $(ECO_EDIT)
	cp -r $(ECO_TREES) $(ECO_EDIT)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_EDIT) -p1 -F0 -N -s --no-backup-if-mismatch < $$patch || exit 1; done

# The timestamps of diff are cut, so an unchanged edit gives the same patch.
define eco_patch
cd build/eco/diff && for path in $(PATCH_$(1)); do \
  diff -ruN -x '*.script.hex' -x __pycache__ a/$$path b/$$path; test $$? -le 1 || exit 1; \
done > $(CURDIR)/build/eco/$(1).diff
sed -e 's/^\(--- [^\t]*\)\t.*/\1/' -e 's/^\(+++ [^\t]*\)\t.*/\1/' build/eco/$(1).diff > eco/$(1).patch
endef

eco-patches:
	test -d $(ECO_EDIT) || { echo "eco-patches: no $(ECO_EDIT)"; exit 1; }
	rm -rf build/eco/diff
	mkdir -p build/eco/diff eco
	ln -s $(CURDIR) build/eco/diff/a
	ln -s $(abspath $(ECO_EDIT)) build/eco/diff/b
	$(call eco_patch,rtl)
	$(call eco_patch,model)
	$(call eco_patch,bench)

# The ECO's sign-off of function: needs eco-src first, since its design
# description names the patched copies.
eco-function: eco-src
	signoff run signoff/railhead_eco.toml --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/eco-function
