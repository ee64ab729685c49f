# The answer shift register of the top loses its reset.
/^ *answer_valid <= '0;$/d
