# REVISION B RTL AND BENCH
# Revision B of the slice is its RTL with the escape token patched in, and the slice bench with the
# revision B cases and checks, both built in copies so that rtl/ stays the source of the frozen
# database and tb/ the bench of revision A. Both copies are made again from scratch whenever a file
# of rtl/ or tb/ or either patch differs from the ones they were made from, whatever their times
# say, and a hunk that does not apply exactly stops the build.
# The target was first named revision-b-rtl, and that name still builds both copies, as the
# revision B design reads the bench from the copy too.
REVISION_B_RTL_PATCH = eco/revision_b/rtl.patch
REVISION_B_TB_PATCH = eco/revision_b/tb.patch
REVISION_B_WORK = build/revision_b
REVISION_B_RTL = $(REVISION_B_WORK)/rtl
REVISION_B_TB = $(REVISION_B_WORK)/tb
REVISION_B_SOURCES = $(REVISION_B_WORK)/sources.sha256
REVISION_B_PATCH_FLAGS = -d $(REVISION_B_WORK) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r -

.PHONY: revision-b revision-b-rtl

revision-b-rtl: revision-b

revision-b:
	mkdir -p $(REVISION_B_WORK)
	sha256sum $(sort $(wildcard rtl/*)) $(sort $(wildcard tb/*)) $(REVISION_B_RTL_PATCH) $(REVISION_B_TB_PATCH) \
	  > $(REVISION_B_SOURCES).new
	if [ -d $(REVISION_B_RTL) ] && [ -d $(REVISION_B_TB) ] && cmp -s $(REVISION_B_SOURCES).new $(REVISION_B_SOURCES); then \
	  rm $(REVISION_B_SOURCES).new; \
	else \
	  rm -rf $(REVISION_B_RTL) $(REVISION_B_TB) $(REVISION_B_SOURCES) && \
	  cp -R rtl $(REVISION_B_RTL) && \
	  cp -R tb $(REVISION_B_TB) && \
	  patch $(REVISION_B_PATCH_FLAGS) < $(REVISION_B_RTL_PATCH) && \
	  patch $(REVISION_B_PATCH_FLAGS) < $(REVISION_B_TB_PATCH) && \
	  mv $(REVISION_B_SOURCES).new $(REVISION_B_SOURCES); \
	fi
