# In service every constraint of the service file holds, the test controller's budget on the
# scan data ports included.
source constraints/lpm_top_service.sdc
