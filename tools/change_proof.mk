# Proof of revision B's change against its base

CHANGE_PROOF_BASE    ?= build/final/ilb.v
CHANGE_PROOF_NETLIST ?= build/eco_b/ilb.v
CHANGE_PROOF_DIR     ?= build/change_proof
CHANGE_POINTS        ?= eco/revision_b/change_points.txt
CHANGE_PROOF_PY      := tools/change_proof.py
CHANGE_PROOF_ROUNDS  ?= 40

# Fill the job file: $(call change_proof_job,golden,candidate,run name)
change_proof_job = sed -e "s|@LIBERTY@|$(EQCHECK_LIST)|" -e "s|@BASE@|$(1)|" -e "s|@NET@|$(2)|" \
  -e "s|@RUN@|$(3)|" tools/change_proof_job.yaml

.PHONY: change-proof change-proof-case

# Both netlists lose scan_out and have their clock gate copies merged, as in
# equiv-base. Registers are paired by name, so that every compare point is
# one register's next state, an output or an SRAM input pin.
#
# The first run lists the points that differ. Its report keeps fewer than
# 200 of them whatever max_reported_differences says, and marks the list
# differences_truncated. The log lists each one up to that limit, so the
# points are read from the log and their count is checked against the
# report's. The second run puts the named registers' D pins (a clock gate's
# enable) on a free input in both netlists and must find the rest
# equivalent, which holds whether or not a list was complete. The first run
# lists only the points near the differences that it finds first, and at
# times only the first, so it runs again in rounds with the registers that
# it has shown to differ cut, until every named register has been shown to
# differ. A round that finds no new one fails.
change-proof: $(CHANGE_PROOF_BASE) $(CHANGE_PROOF_NETLIST) $(CHANGE_POINTS)
	@$(if $(CHANGE_POINTS_FREE),true,python3 eco/revision_b/change_points.py --check $(CHANGE_POINTS))
	@mkdir -p $(CHANGE_PROOF_DIR)
	@set -e; work=$$(cd $(CHANGE_PROOF_DIR) && pwd -P); \
	rm -rf $$work/ref $$work/base $$work/net $$work/base_cut $$work/net_cut $$work/differ.* $$work/rest.*; \
	mkdir -p $$work/ref $$work/base $$work/net $$work/base_cut $$work/net_cut; \
	echo "change-proof: SRAM boxes from the reference of the RTL"; \
	$(SYNTH_CMD) ref --top ilb -G WQ_DEPTH=$(EQCHECK_DEPTH) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  --remove-port scan_out --findings $$work/ref/findings.txt -o $$work/ref/ilb_ref.v $(EQCHECK_RTL) \
	  > $$work/ref/ref.log 2>&1 || { tail -n 5 $$work/ref/ref.log; exit 1; }; \
	echo "change-proof: the base from $(CHANGE_PROOF_BASE)"; \
	python3 tools/remove_ports.py $(CHANGE_PROOF_BASE) $$work/base/ports.v --top ilb --port scan_out; \
	python3 tools/merge_gate_copies.py $$work/base/ports.v $$work/base/ilb.v; \
	echo "change-proof: revision B from $(CHANGE_PROOF_NETLIST)"; \
	python3 tools/remove_ports.py $(CHANGE_PROOF_NETLIST) $$work/net/ports.v --top ilb --port scan_out; \
	python3 tools/merge_gate_copies.py $$work/net/ports.v $$work/net/ilb.v; \
	rm $$work/base/ports.v $$work/net/ports.v; \
	python3 $(CHANGE_PROOF_PY) cut $$work/base/ilb.v $$work/base_cut/ilb.v --points $(CHANGE_POINTS); \
	python3 $(CHANGE_PROOF_PY) cut $$work/net/ilb.v $$work/net_cut/ilb.v --points $(CHANGE_POINTS); \
	$(call change_proof_job,base/ilb.v,net/ilb.v,differ) > $$work/differ.yaml; \
	$(call change_proof_job,base_cut/ilb.v,net_cut/ilb.v,rest) > $$work/rest.yaml; \
	status=0; \
	echo "change-proof: run 1, every compare point, in $$work"; \
	: > $$work/confirmed.txt; round=1; \
	while [ $$status -eq 0 ]; do \
	  if [ $$round -eq 1 ]; then job=differ; base=base/ilb.v; net=net/ilb.v; else \
	    job=differ_$$round; base=base_$$round/ilb.v; net=net_$$round/ilb.v; \
	    echo "change-proof: run 1, round $$round, with the registers shown to differ cut"; \
	    mkdir -p $$work/base_$$round $$work/net_$$round; \
	    python3 $(CHANGE_PROOF_PY) cut $$work/base/ilb.v $$work/$$base --points $$work/confirmed.txt; \
	    python3 $(CHANGE_PROOF_PY) cut $$work/net/ilb.v $$work/$$net --points $$work/confirmed.txt; \
	    $(call change_proof_job,$$base,$$net,$$job) > $$work/$$job.yaml; fi; \
	  start=$$SECONDS; differ=0; \
	  (cd $$work && $(EQUIV_CMD) --config $$job.yaml > $$job.out 2>&1) || differ=$$?; \
	  sed -n 's/^.*\] \(Verdict: .*\)$$/change-proof: \1/p' $$work/$$job.out | cut -c1-200; \
	  echo "change-proof: run 1, round $$round, took $$((SECONDS - start)) s"; \
	  python3 $(CHANGE_PROOF_PY) differences --report $$work/$$job.json --log $$work/$$job.log \
	    --exit-code $$differ --points $(CHANGE_POINTS) --confirmed $$work/confirmed.txt > $$work/$$job.reading || status=1; \
	  cat $$work/$$job.reading; rm -rf $$work/base_$$round $$work/net_$$round; \
	  grep -q "exactly the named registers" $$work/$$job.reading && break; \
	  round=$$((round + 1)); \
	  if [ $$round -gt $(CHANGE_PROOF_ROUNDS) ]; then echo "change-proof: no end after $(CHANGE_PROOF_ROUNDS) rounds"; status=1; fi; \
	done; \
	echo "change-proof: run 2, with the named registers' D pins free in both netlists"; \
	start=$$SECONDS; rest=0; \
	(cd $$work && $(EQUIV_CMD) --config rest.yaml > rest.out 2>&1) || rest=$$?; \
	sed -n 's/^.*\] \(Verdict: .*\)$$/change-proof: \1/p' $$work/rest.out | cut -c1-200; \
	echo "change-proof: run 2 took $$((SECONDS - start)) s"; \
	python3 $(CHANGE_PROOF_PY) rest --report $$work/rest.json --log $$work/rest.log --exit-code $$rest || status=1; \
	rm -rf $$work/base_cut $$work/net_cut; \
	if [ $$status -ne 0 ]; then echo "change-proof: FAIL"; exit 1; fi; \
	echo "change-proof: revision B differs from the base exactly at the $$(grep -vc '^#' $(CHANGE_POINTS)) named registers"

# Cases of the proof: revision B with the D input of one more register
# inverted must fail, and both runs must name that register; a list that
# names one more register, which the change leaves alone, must fail on it
CHANGE_PROOF_CASE_DIR      = build/change_proof_case
CHANGE_PROOF_CASE_REGISTER = u_dec_port.u_output.q[17]$$_DFF_P_
CHANGE_PROOF_CASE_EQUAL    = u_dec_port.u_output.q[18]$$_DFF_P_

change-proof-case: $(CHANGE_PROOF_BASE) $(CHANGE_PROOF_NETLIST)
	@mkdir -p $(CHANGE_PROOF_CASE_DIR)
	@python3 $(CHANGE_PROOF_PY) invert $(CHANGE_PROOF_NETLIST) $(CHANGE_PROOF_CASE_DIR)/one_more.v \
	  --register '$(CHANGE_PROOF_CASE_REGISTER)'
	@echo 'change-proof-case: expecting "differs outside the change: $(CHANGE_PROOF_CASE_REGISTER)"'
	@if $(MAKE) --no-print-directory change-proof CHANGE_PROOF_NETLIST=$(CHANGE_PROOF_CASE_DIR)/one_more.v \
	  CHANGE_PROOF_DIR=$(CHANGE_PROOF_CASE_DIR)/proof > $(CHANGE_PROOF_CASE_DIR)/proof.log 2>&1; then \
	  echo "change-proof-case: the proof passed a netlist with one more change"; exit 1; fi
	@for message in 'differs outside the change: $(CHANGE_PROOF_CASE_REGISTER)' \
	  'differs with the change cut: $(CHANGE_PROOF_CASE_REGISTER)'; do \
	  grep -qF "$$message" $(CHANGE_PROOF_CASE_DIR)/proof.log || \
	  { echo "change-proof-case: failed without '$$message'"; tail -n 8 $(CHANGE_PROOF_CASE_DIR)/proof.log; exit 1; }; done
	@rm -f $(CHANGE_PROOF_CASE_DIR)/one_more.v
	@echo "change-proof-case: failed as expected"
	@{ cat $(CHANGE_POINTS); echo '$(CHANGE_PROOF_CASE_EQUAL)'; } > $(CHANGE_PROOF_CASE_DIR)/one_more_named.txt
	@echo 'change-proof-case: expecting "named but equal: $(CHANGE_PROOF_CASE_EQUAL)"'
	@if $(MAKE) --no-print-directory change-proof CHANGE_POINTS=$(CHANGE_PROOF_CASE_DIR)/one_more_named.txt \
	  CHANGE_POINTS_FREE=1 CHANGE_PROOF_DIR=$(CHANGE_PROOF_CASE_DIR)/named > $(CHANGE_PROOF_CASE_DIR)/named.log 2>&1; then \
	  echo "change-proof-case: the proof passed a list with one register too many"; exit 1; fi
	@grep -qF 'named but equal: $(CHANGE_PROOF_CASE_EQUAL)' $(CHANGE_PROOF_CASE_DIR)/named.log || \
	  { echo "change-proof-case: failed without 'named but equal: $(CHANGE_PROOF_CASE_EQUAL)'"; \
	    tail -n 8 $(CHANGE_PROOF_CASE_DIR)/named.log; exit 1; }
	@echo "change-proof-case: a list with one register too many failed as expected"
