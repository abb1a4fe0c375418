ECO_SOURCE := build/eco/src
ECO_COPIED := rtl tb model models tests designs constraints
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_MODEL_BUILD := build/eco/model

.PHONY: eco-src eco-model

# The copy is made afresh on every call, so that an edited patch or source
# reaches it whatever the file dates say. A failed patch leaves no copy
# behind, to keep later steps off a half-patched tree.
eco-src:
	@test -n "$(ECO_PATCHES)" || { echo "FAIL: no patches in eco/" >&2; exit 1; }
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).part
	mkdir -p $(ECO_SOURCE).part
	cp -a $(ECO_COPIED) $(ECO_SOURCE).part/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward -d $(ECO_SOURCE).part -i $(CURDIR)/$$patch < /dev/null \
	    || { echo "FAIL: $$patch does not apply" >&2; exit 1; }; \
	done
	@rejects=$$(find $(ECO_SOURCE).part -name '*.rej'); \
	if [ -n "$$rejects" ]; then echo "FAIL: patch left $$rejects" >&2; exit 1; fi
	mv $(ECO_SOURCE).part $(ECO_SOURCE)

# patched block model and its findings, run by the frozen model's own rules
eco-model: eco-src
	$(MAKE) --no-print-directory -f model/murphi/model.mk \
	  MODEL_SOURCE=$(ECO_SOURCE)/model/murphi MODEL_BUILD=$(ECO_MODEL_BUILD) MODELS=blocks \
	  MODEL_FINDINGS="$(filter blocks:%,$(MODEL_FINDINGS))" model model-findings
