# overflow of the last global route, read from the stage's log. included
# after the flow's settings, which name the flow's folder.
$(FLOW_DIR)/reports/route_overflow.txt: $(FLOW_DIR)/8_global_route.odb tools/route_overflow.sh
	tools/route_overflow.sh $(FLOW_DIR)/logs/global_route.log > $@.new && mv $@.new $@
