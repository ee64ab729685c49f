# The sequencer's commit pipeline loses its reset, so a reset in the last cycles of a load leaves init_done set.
/^ *commit_pipe_q <= '0;$/d
