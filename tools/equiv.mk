# equivalence check
EQUIV_REF_EXE ?= gatesyn
EQUIV_EXE ?= eqcheck
EQUIV_JOB = $(REPO)/tools/equiv.yaml.in

equiv_space := $(subst ,, )
equiv_comma := ,
equiv_list = $(subst $(equiv_space),$(equiv_comma) ,$(strip $(patsubst %,'%',$(1))))
equiv_map = $(subst $(equiv_space),$(equiv_comma) ,$(strip $(subst =,:@,$(1))))

# reference: top, libraries, removed outputs, output file, RTL files
equiv_reference = $(EQUIV_REF_EXE) ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) \
	--findings $(4).findings -o $(4) $(5)

# job file: top, libraries, clocks, held inputs (NAME=VALUE), threads, wall seconds, output file
equiv_job = sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(call equiv_list,$(2))|" -e "s|@CLOCKS@|$(call equiv_list,$(3))|" \
	-e "s|@HOLD@|$(call equiv_map,$(4))|" -e "s|:@|: |g" -e "s|@THREADS@|$(5)|" -e "s|@WALL@|$(6)|" $(EQUIV_JOB) > $(7)

# check: folder, launcher, job file
# the checker refuses a path through a link and inputs in its working folder, so it runs in the
# resolved folder with its inputs in in/, and only exit 0 is a proof
equiv_check = cd -P $(1) && $(2) $(EQUIV_EXE) --config $(3)
