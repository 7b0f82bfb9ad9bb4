# tool commands for the scripts in checks/, passed in their environment
CHECK_TOOLS = SYNTHESIZE='gatesyn tools/synth.tcl' \
	LAYOUT='laypnr -threads 4 -no_splash -exit' \
	SIMULATE=tools/simulate.sh
