// differs: g_ring[4].word_n
// Ring slot 4 of the mutant may hold a word that the original does not. No
// lemma can say that no beat reads it before it is loaded again, because at
// this scope that is false. A clear empties stage_valid but leaves the
// stages' shapes, and the pipeline steps on with win_valid low. The forming
// step still forms each stage it passes and win_data takes it: a beat of a
// flow pixel whose high extra word was cancelled by the clear, or a beat left
// from a flow frame that is formed in stereo after the mode changes, reads
// slot 4 then, and win_data differs in that cycle.
