BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16
THREADS ?= 4
LIMIT   ?= 300

# A variant is a copy of a model with some constants set, given as NAME=VALUE.
set_constants = sed $(foreach s,$(1),-e 's/^\( *$(firstword $(subst =, ,$(s))) *:\)[^;]*;/\1 $(lastword $(subst =, ,$(s)));/')

# $(1) variant, $(2) model, $(3) constants
define build
	@mkdir -p $(BUILD)
	@$(call set_constants,$(3)) $(2) > $(BUILD)/$(1).m
	@$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off -o $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# A model passes only when the verifier ends in time and reports no error.
define verify
	$(call build,$(1),$(2),$(3))
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$(1).log | tail -1); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$(1).log; then \
	  echo "PASS $(1): $$states, $$seconds s"; \
	else \
	  echo "FAIL $(1): exit $$status after $$seconds s, see $(BUILD)/$(1).log"; exit 1; \
	fi
endef

# A fault passes only when the verifier names the expected property. With several threads the
# first failure found can differ from run to run, so an entry may list two.
define expect
	$(call build,fault_$(1),$(2),$(3))
	@timeout $(LIMIT) $(BUILD)/fault_$(1) > $(BUILD)/fault_$(1).log 2>&1; \
	if grep -Eq '$(4)' $(BUILD)/fault_$(1).log; then \
	  echo "CAUGHT $(1): $(4)"; \
	else \
	  echo "MISSED $(1): expected '$(4)', see $(BUILD)/fault_$(1).log"; exit 1; \
	fi
endef

.PHONY: all check faults clean

all: check

check:
	$(call verify,credit_encap,credit.m,DECAP=false)
	$(call verify,credit_decap,credit.m,ENCAP=false)
	$(call verify,queue_manager,queue_manager.m,FAULT=0)

# CREDIT FAULTS
# The liveness faults run with one port, to keep the liveness pass short.
faults:
	$(call expect,link_reset_keeps_frames,credit.m,DECAP=false FAULT=1,top credits every accepted frame)
	$(call expect,core_reset_drops_uncounted,credit.m,DECAP=false FAULT=2,sender credit conserved)
	$(call expect,core_up_without_receive_ack,credit.m,DECAP=false PORTS=1 FAULT=3,sender gets all credit back)
	$(call expect,rx_fifo_kept_over_core_reset,credit.m,DECAP=false FAULT=4,top credits every accepted frame)
	$(call expect,flushed_with_enc_busy,credit.m,DECAP=false FAULT=5,top credits every accepted frame)
	$(call expect,stale_credit_after_restart,credit.m,DECAP=false FAULT=6,top credits every accepted frame)
	$(call expect,no_port_cell_limit,credit.m,DECAP=false FAULT=8,port within its cell limit)
	$(call expect,core_down_lost_in_link_reset,credit.m,DECAP=false PORTS=1 FAULT=11,sender gets all credit back)
	$(call expect,credit_before_marker,credit.m,DECAP=false FAULT=13,credit_return for a frame never accepted)
	$(call expect,port_limit_below_credit,credit.m,DECAP=false PORT_CELL_MAX=4,frame within credit dropped as excess)
	$(call expect,buffer_below_port_limits,credit.m,DECAP=false ENC_CELLS=10,encapsulation buffer full)
	$(call expect,xon_per_queue,credit.m,ENCAP=false FAULT=7,queue within its XOFF headroom)
	$(call expect,no_shared_threshold,credit.m,ENCAP=false FAULT=9,lossless frame finds no free cell)
	$(call expect,xon_threshold_zero,credit.m,ENCAP=false FAULT=10,fabric resumes every priority)
	$(call expect,no_refresh,credit.m,ENCAP=false FAULT=12,queue within its XOFF headroom|lossless frame finds no free cell)
	$(call expect,qm_no_empty_bypass,queue_manager.m,FAULT=1,every cell has exactly one owner)
	$(call expect,qm_same_free_cell,queue_manager.m,FAULT=2,every cell has exactly one owner)
	$(call expect,qm_late_compare,queue_manager.m,FAULT=3,threshold follows the updated occupancy)
	$(call expect,qm_bad_frame_leaks,queue_manager.m,FAULT=4,every cell has exactly one owner)
	$(call expect,qm_occupancy_misses_read,queue_manager.m,FAULT=5,occupancy counts the queue)
	$(call expect,qm_limit_without_open_frame,queue_manager.m,FAULT=6,port within its cell limit)
	$(call expect,qm_sequence_on_dropped_frame,queue_manager.m,FAULT=7,frame out of order or lost)
	$(call expect,qm_excess_never_closed,queue_manager.m,FAULT=8,every cell returns to the free list)
	$(call expect,qm_cells_below_limits,queue_manager.m,CELLS=3,no free cell for a port within its limit)

clean:
	rm -rf $(BUILD)
