# Team tools as the flow's own checks call them
# Each is one shell command, so that a recipe can test its exit status.
# poppy simulates in four states; laypnr runs an OpenROAD script.

# $(call simulate_command,FILE LIST,TOP,PLUSARGS)
simulate_command = poppy sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) $(3)

# $(call layout_command,SCRIPT)
layout_command = laypnr -exit -no_splash -threads $(THREADS) $(1)
