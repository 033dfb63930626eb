BUILD ?= ../build/model
export BUILD
RUN = ./run.sh

.PHONY: all messages pipeline check-bad findings

all: messages pipeline

messages:
	$(RUN) messages messages.m pass

# three ops inside the forwarding window, no transport stalls
# two ops inside the window, with duplicates and transport stalls
pipeline:
	$(RUN) pipeline pipeline.m pass
	$(RUN) pipeline_stall pipeline.m pass EventDepth=4 VerdictDepth=2 Duplicates=1 TransportStalls=1

# every variant must be caught with its own message
check-bad:
	$(RUN) messages_bad1 messages.m "acknowledge carries another command's completion" Broken=1
	$(RUN) messages_bad2 messages.m "acknowledge carries no command's completion" Broken=2
	$(RUN) messages_bad3 messages.m "command executed twice without being sent again" Broken=3
	$(RUN) messages_bad4 messages.m "verdict queued into a full verdict FIFO" Broken=4
	$(RUN) messages_bad5 messages.m "decode missed a commit whose verdict left before the request" Broken=5
	$(RUN) messages_bad6 messages.m "verdict sent for a commit that has none pending" Broken=6
	$(RUN) messages_bad7 messages.m "decode missed a commit whose verdict left before the request" Broken=7
	$(RUN) messages_bad8 messages.m "deadlock" Broken=8
	$(RUN) pipeline_bad1 pipeline.m "op read a quarter that is not the latest write" Broken=1
	$(RUN) pipeline_bad2 pipeline.m "op read a quarter that is not the latest write" Broken=2
	$(RUN) pipeline_bad3 pipeline.m "op read a quarter that is not the latest write" Broken=3
	$(RUN) pipeline_bad4 pipeline.m "fold merged ranges that are not the latest" Broken=4
	$(RUN) pipeline_bad5 pipeline.m "op read a quarter that is not the latest write" Broken=5
	$(RUN) pipeline_bad6 pipeline.m "split second op is not one behind its first op" Broken=6
	$(RUN) pipeline_bad7 pipeline.m "RX macro read and written in one cycle" Broken=7
	$(RUN) pipeline_bad8 pipeline.m "queued into a full" Broken=8 EventDepth=2 VerdictDepth=1 TransportStalls=1
	$(RUN) pipeline_bad9 pipeline.m "verdict out of commit order" Broken=9

# rules of the interface specification that the design as planned breaks
findings:
	$(RUN) messages_strict1 messages.m "host op applied ahead of a commit transferred before the command was seen" Strict=1
	$(RUN) messages_strict2 messages.m "window event while a pair is open" Strict=2
	$(RUN) messages_strict3 messages.m "acknowledge carries another command's completion" Strict=3
