# RELEASE 2.0 SOURCES
# The six-lane derivative mfc6 is release 1.1 at LANES = 6. Its sources are a
# copy of the project with the release 1.1 patches and then the derivative's
# own patches applied, and vectors generated at six lanes. The copy is made
# in a scratch folder and only files whose content differs are replaced, so
# that a flow step running in the copy keeps its inputs.
MFC6_PATCHES := $(sort $(wildcard mfc6/*.patch))
MFC6_SOURCE := build/mfc6/src
MFC6_WORK := build/mfc6/work

# Two makes that ask for the copy at once take turns on a lock.
.PHONY: mfc6-source

mfc6-source:
	@mkdir -p $(MFC6_SOURCE) $(MFC6_WORK)
	flock build/mfc6/.source.lock bash -ec ' \
	  next=$$(mktemp -d build/mfc6/next.XXXXXX); \
	  tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $$next; \
	  for patch in $(ECO_PATCHES) $(MFC6_PATCHES); do \
	    patch -d $$next -p1 --batch --forward --quiet < $$patch; \
	  done; \
	  if find $$next -name "*.orig" -o -name "*.rej" | grep -q .; then \
	    echo "a patch left .orig or .rej files"; exit 1; \
	  fi; \
	  (cd $$next && $(PYTHON) model/gen_cases.py > /dev/null); \
	  rsync -rlpt --checksum --delete --exclude=/build $$next/ $(MFC6_SOURCE)/; \
	  ln -sfn ../work $(MFC6_SOURCE)/build; \
	  rm -rf $$next'

# TARGETS IN THE COPY
# Any target of the project runs on the derivative as mfc6-TARGET, with the
# derivative's top, sign-off configuration and flow settings. MFC6_FLAGS
# passes options to that make, such as -o place. The outline that the view
# check expects is the die of mfc6/config.mk.
MFC6_RESULTS := $(MFC6_WORK)/orfs/results/asap7/mfc6/base
MFC6 := $(MAKE) --no-print-directory -C $(MFC6_SOURCE) TOP=mfc6 CONFIG=signoff/mfc6.toml \
	FLOW_CONFIG=mfc6/config.mk FLOW_THREADS=$(FLOW_THREADS) JOBS=$(JOBS) \
	VIEW_DB=build/orfs/results/asap7/mfc6/base/6_final.odb \
	VIEW_GDS=build/orfs/results/asap7/mfc6/base/6_final.gds VIEW_OUTLINE='192.24 190.08'

mfc6-%: mfc6-source
	$(MFC6) $(MFC6_FLAGS) $*

# The lock is judged from the project's root, since the copy has no locked
# folder beside it.
.PHONY: mfc6-lock

mfc6-lock:
	$(SIGNOFF) run signoff/mfc6.toml --only lock -j 1 --out build/signoff-mfc6-lock
