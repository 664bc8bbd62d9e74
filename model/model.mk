# PROTOCOL MODELS
MODEL_RUN := MODEL_BUILD=build/model MODEL_THREADS=4 MODEL_TIMEOUT=300 bash model/murphi/run.sh
PIPELINE_SIZE := SECTOR_SLOTS=4 FLIT_SECTORS=10 BEAT_SLOTS=4 LIMIT=26 WINDOW_SECTORS=4 HOLD_SECTORS=3
PIPELINE_MIXED := READ_CLASSES=1
PIPELINE_FULL := $(PIPELINE_SIZE) WARMUP=64 PROBES=true BACKLOGGED=true
PIPELINE_LATENCY := $(PIPELINE_SIZE) PROBES=true RATE=false PAUSES=false READ_CLASSES=0

.PHONY: model model-faults

# Every run is made, and the target fails at the end if any of them failed.
model: model-tools
	@failed=0; \
	$(MODEL_RUN) stream_protocol stream_protocol pass || failed=1; \
	$(MODEL_RUN) pipeline_mixed grant_pipeline pass $(PIPELINE_MIXED) || failed=1; \
	$(MODEL_RUN) pipeline_full grant_pipeline pass $(PIPELINE_FULL) || failed=1; \
	$(MODEL_RUN) pipeline_latency grant_pipeline pass $(PIPELINE_LATENCY) || failed=1; \
	exit $$failed

# Each run breaks one rule and must end with the error that guards it. Every run is made,
# and the target fails at the end if any of them failed. Either the beat count or the
# shifter's reach keeps the order, so pipeline_fault_1 breaks both.
model-faults: model-tools
	@failed=0; \
	$(MODEL_RUN) stream_fault_1 stream_protocol "slot read as data carries headers" FAULT=1 || failed=1; \
	$(MODEL_RUN) stream_fault_2 stream_protocol "slot read as data carries headers" FAULT=2 || failed=1; \
	$(MODEL_RUN) stream_fault_3 stream_protocol "short header expanded to the wrong address" FAULT=3 || failed=1; \
	$(MODEL_RUN) stream_fault_4 stream_protocol "CRC field not empty" FAULT=4 || failed=1; \
	$(MODEL_RUN) stream_fault_5 stream_protocol "long header past its slot" FAULT=5 || failed=1; \
	$(MODEL_RUN) stream_fault_6 stream_protocol "slot read as data carries headers" FAULT=6 || failed=1; \
	$(MODEL_RUN) stream_fault_7 stream_protocol "deadlock" FAULT=7 || failed=1; \
	$(MODEL_RUN) stream_fault_8 stream_protocol "header credits overdrawn" FAULT=8 || failed=1; \
	$(MODEL_RUN) pipeline_fault_1 grant_pipeline "stream written out of order" FAULT=1 REACH_SECTORS=10 $(PIPELINE_MIXED) || failed=1; \
	$(MODEL_RUN) pipeline_fault_2 grant_pipeline "sector closed with nulls under backlog" FAULT=2 $(PIPELINE_FULL) || failed=1; \
	$(MODEL_RUN) pipeline_fault_3 grant_pipeline "leaves within the bound" FAULT=3 $(PIPELINE_LATENCY) BOUND=11 || failed=1; \
	$(MODEL_RUN) pipeline_fault_4 grant_pipeline "output idle under backlog" FAULT=4 $(PIPELINE_FULL) || failed=1; \
	$(MODEL_RUN) pipeline_limit_13 grant_pipeline "under backlog" $(PIPELINE_MIXED) LIMIT=13 || failed=1; \
	$(MODEL_RUN) pipeline_limit_25 grant_pipeline "under backlog" $(PIPELINE_FULL) LIMIT=25 || failed=1; \
	$(MODEL_RUN) pipeline_window_4 grant_pipeline "shifter window overrun" $(PIPELINE_MIXED) WINDOW_SECTORS=4 || failed=1; \
	exit $$failed

# rumur comes from Debian's package of that name.
.PHONY: model-tools
model-tools:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
