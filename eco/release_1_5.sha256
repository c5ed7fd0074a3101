6059fcc57dc35f208c63bb7eee6032e047ca84df286d6b293e68daef5d979c17  build/segmenter/final.def
714c4206841d5b8a36889fdc712748e1c10fe574ebb0ed26c5af511fdc351879  build/segmenter_narrow/final.def
f323d0fafcaac79e7f981260a8f67b38f6203db4e12eaa9ab1946e961d0759f0  build/segmenter_column/final.def
