// differs: g_ring[4].word_n
// Ring slot 4 of the mutant may hold a word that the original does not, and
// no lemma yet says why no beat reads it.
