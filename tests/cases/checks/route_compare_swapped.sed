s/greater\[pair\] = greater\[2\*pair + 1\] | (equal\[2\*pair + 1\] & greater\[2\*pair\]);/greater[pair] = greater[2*pair] | (equal[2*pair] \& greater[2*pair + 1]);/
